Integration notes
=================

``acq_core`` is delivered as a hard macro of 2095.20 x 1398.60 um (2.93 mm2) that uses Metal1 to TopMetal1 and leaves
TopMetal2 to the chip. This page lists what the chip needs to know to place, supply, clock, constrain and test it.
The ports and registers are in :doc:`interface`, the floorplan and grid in :doc:`spec/floorplan`.

Views
-----

``make handoff`` writes every view into ``build/handoff/`` from the routed database.

=========================  =======================================================================================
view                       contents
=========================  =======================================================================================
``acq_core.gds``           layout, with the five SRAM macros and the standard cells merged in
``acq_core.lef``           abstract: outline, signal pins on Metal2 and Metal3, supply pins on TopMetal1,
                           obstructions on Metal1 to TopMetal1
``acq_core_slow.lib``      timing model at 1.08 V, 125 C, from the extracted layout
``acq_core_fast.lib``      timing model at 1.32 V, -40 C, from the extracted layout
``acq_core.v``             final netlist, with scan
``acq_core_slow.spef``,    parasitics at the slow and fast corners
``acq_core_fast.spef``
``acq_core_func.sdc``,     constraints of the two modes
``acq_core_shift.sdc``
=========================  =======================================================================================

The Liberty views are written one corner per session from constraints without the input driving cell, so that the
fast view carries the fast clock-to-output times.

Placement and pins
------------------

The modulator pins are on the west edge, the AXI4-Stream and trigger pins on the east edge, the APB, clock and reset
pins on the north edge and the test pins on the south edge, as :doc:`spec/floorplan` (Pins) gives them. The
analog front end must sit beside the west edge, because the modulator inputs have only 3.4 ns of input delay, and the
DMA may sit across the die, since the AXI4-Stream pins have 5.3 ns each way. Nothing of the chip may be drawn over the
macro on Metal1 to TopMetal1.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V, offered as vertical TopMetal1 straps 4 um wide at a
pitch of 60 um per pair across the whole height. The chip grid joins them from horizontal TopMetal2 straps, and
every TopMetal2 strap of each net must cross the block's TopMetal1 straps at a pitch of at most 200 um.

The specification allows 3% of static drop per rail, and this is shared between the levels, because their drops add.
We keep 1.5% for the block and leave 1.5% for the chip grid down to the block's pins. Sign-off measured 0.03% on the
workload run, fed at the crossings of TopMetal2 straps every 200 um with the TopMetal1 pins
(``runs/signoff_final.rst``). Power on that workload is 42.95 mW at the typical corner, of which the SRAMs draw
7.64 mW.

Clocks and resets
-----------------

``clk`` (103 MHz) and ``pclk`` (25 MHz) are unrelated and may come from different sources. The insertion delay from
the pins to the registers is 2.13 to 2.35 ns for ``clk`` and 0.35 to 0.36 ns for ``pclk`` at the slow corner, and
0.88 to 0.96 ns for ``clk`` at the fast corner (``runs/signoff_final.rst``). The Liberty views carry them, so the chip clock tree can balance the
block against its neighbours.

``rst_n`` and ``presetn`` are asserted asynchronously and released inside the block through its own synchronizers.
``rst_n`` must stay low for at least 160 ns and ``presetn`` for at least 40 ns, and both clocks must run during a
reset and after it (:doc:`spec/control`, Resets).

Test
----

In functional use ``scan_en`` and ``test_mode`` must be held at 0. For scan shift both are 1, both clocks run at
25 MHz, every root clock gate is forced open and the resets come straight from their pins. Chains 0 to 6 (786 or
787 flops each) shift on ``clk`` and chain 7 (88 flops) on ``pclk``. The SRAMs are not in the chains and have no
BIST connection: their BIST ports are tied off inside the block.
