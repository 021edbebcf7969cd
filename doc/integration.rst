Integration notes
=================

``acq_core`` is delivered as a hard macro of 2074.08 x 1383.48 um (2.87 mm2) in releases 1.1 and 1.2 (2095.20 x
1398.60 um in release 1.0, with the pins on the same edges in the same order). It uses Metal1 to TopMetal1 and
leaves TopMetal2 to the chip. The ports and registers are specified in :doc:`interface`, and the floorplan and grid
in :doc:`spec/floorplan`.

Figures in these notes come from the routed layout of the release 1.1 sign-off record (``runs/release_1_1.rst``)
unless another run is named, and the 1.1 hand-off views were read back in a chip top as in
``runs/handoff_readback.rst``. The release 1.2 sign-off (``runs/release_1_2.rst``) read the same timing, skew,
power, drop and port figures on the ECO layout, and its views were read back in the same chip top within 3% of the
clock period.

Release 1.2
-----------

Release 1.2 lets ``trig_in`` trigger on its falling edge. Bit 3 of ``CONFIG`` is the new field ``TRIG_FALL``, with
0 (the reset value) selecting the rising edge as before and 1 the falling edge, and ``ID`` reads ``0x4B46_0102``.
Release 1.1 reads ``0x4B46_0100`` and refuses a write that sets bit 3, so a driver for both releases checks the
minor version in ``ID`` before it sets the field. The trigger latency, the ports, the stream, the status counters,
the clock gates and the supply are the same as in release 1.1.

Release 1.2 is built as a functional ECO on the routed 1.1 layout. The 1.1 RTL and layout are kept as they are,
and the change is a patch (``eco/trig_fall.patch``) that the build applies to a copy of the sources. An ECO
script (``flow/eco_trig_fall.tcl``) then adds nine cells to the routed 1.1 database: the ``TRIG_FALL`` scan
register on the clock gate of the configuration group, two XOR gates of the edge select at the trigger sample
registers, two gates of the reserved-bit refusal, and four gates of the read data for ``ID`` bit 1 and ``CONFIG``
bit 3. The new cells take the place of filler cells. Pins, pin order and outline are unchanged and every 1.1 cell
keeps its placement, so the 1.2 views drop into a floorplan made for 1.1.

Views
-----

``make handoff`` writes every view of release 1.2 from the final routed database of the ECO into
``build/flow/r12/handoff/`` (with the default build folder), and ``make check-handoff`` checks them against the
layout, the floorplan and the port budgets. With ``VARIANT=base`` both targets work on the release 1.1 layout and
its views in ``build/flow/handoff/``.

=========================  =======================================================================================
view                       contents
=========================  =======================================================================================
``acq_core.gds``           layout, with the five SRAM macros and the standard cells merged in
``acq_core.lef``           abstract: outline, signal pins on Metal2 and Metal3, supply pins on TopMetal1,
                           obstructions on Metal1 to TopMetal1, antenna areas of every signal pin
``acq_core_slow.lib``      timing model for setup at 1.08 V, 125 C, from the extracted layout
``acq_core_fast.lib``      timing model for hold at 1.32 V, -40 C, from the extracted layout
``acq_core.v``             final netlist, with scan
``acq_core_slow.spef``,    parasitics at the slow and fast corners
``acq_core_fast.spef``
``acq_core_func.sdc``,     constraints of the two modes, as the block was signed off
``acq_core_shift.sdc``
=========================  =======================================================================================

Each Liberty view is written in a session of its own, without the input driving cell, so the fast view carries the
fast clock-to-output times and no arc counts a driver twice. The models are written with ``scan_en`` and
``test_mode`` free, so that these two inputs get setup and hold arcs too.

Placement
---------

The macro is placed in R0, because the pin sides follow the chip floorplan: the modulator pins face west, towards
the analog front end, the AXI4-Stream and trigger pins face east, towards the DMA, the APB, clock and reset pins are
on the north edge and the test pins on the south edge. The LEF gives no symmetry.

The block obstructs Metal1 to TopMetal1 over its whole outline, so the chip may place and route nothing inside it
on those layers. We suggest a halo of 20 um free of chip cells, the same halo that the block keeps round its own
SRAMs, so that the chip router can reach the 188 signal pins on the edges.

TopMetal2 over the block belongs to the chip. Its supply straps must keep the kit's wide-metal rule TM2.bR, which
asks for 5 um between two TopMetal2 lines where one of them is wider than 5 um and they run side by side for more
than 50 um.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V. They are offered as vertical TopMetal1 straps 4 um wide
across the whole height, one ``VDD`` and one ``VSS`` strap in every 60 um (34 of each). The
chip joins them from horizontal TopMetal2 straps, and each net must have a TopMetal2 strap crossing its TopMetal1
pins at least every 200 um of height, with vias at every crossing. The block's drop was measured with exactly
that feed.

The specification allows 3% of static drop per rail for chip and block together, because their drops add. Each
level gets half of it: 1.5% (18 mV) inside the block, and 1.5% for the chip grid down to the block's TopMetal1
pins. Sign-off of release 1.1 measured 0.30 mV (0.03%) inside the block on the workload run.

On that workload the release 1.1 block draws 24.67 mW at the typical corner, about 21 mA from 1.2 V, of which the
SRAMs take 7.65 mW (43.27 mW in release 1.0, before the register-level clock gates). The SRAM share and the drop are
estimates, because the SRAMs enter them only through the kit's Liberty power and abstract views (see Estimates).

Clocks
------

``clk`` (103 MHz) enters at x = 1032 um on the north edge and ``pclk`` (25 MHz) beside it on the same edge. The
two clocks are unrelated and may come from different sources. Both must run during a reset and after it.

The chip should balance its own tree to the mean arrival at the block's registers, which is also the point that the
port budgets count from. The Liberty views carry the insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on each clock pin. The shift mode has the same tree and the same insertion, because
only the periods differ.

=========  ======  ==========================  ============  ===========================
clock      corner  mean arrival at registers   late range    widest branch skew
=========  ======  ==========================  ============  ===========================
``clk``    slow    1.96 ns                     2.02-2.13 ns  93 ps (``cic_clk``)
``clk``    fast    0.85 ns                     0.86-0.93 ns  55 ps (``cic_clk``)
``pclk``   slow    0.34 ns                     0.36-0.36 ns  7 ps
``pclk``   fast    0.15 ns                     0.15-0.16 ns  7 ps
=========  ======  ==========================  ============  ===========================

The figures are those of the release 1.1 layout. The late range holds the 5% derate, and the mean lies midway
between early and late arrivals, as sign-off counts it. Across all the ``clk`` branches the registers spread over
107 ps at the slow corner, and sign-off reads a clock skew of 99 ps and a port skew of 45 ps. The register-level
clock gates of release 1.1 made the tree deeper (1.96 against 1.43 ns), so a chip that balanced its tree to release
1.0 must balance it again.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released inside the block through its own
synchronizers, on the third rising edge of their clock after the pin rises.

===========  ==============  ===============
pin          clocks          minimum length
===========  ==============  ===============
``rst_n``    ``clk``,        160 ns
             ``pclk``
``presetn``  ``pclk``        40 ns
===========  ==============  ===============

Both pins are timed to one period of their clock (9.71 ns for ``rst_n`` and 40 ns for ``presetn``), and have no
hold requirement. The Liberty views give them recovery arcs as setup arcs only. :doc:`spec/control` (Resets) says
what each reset clears.

Scan
----

In functional use ``scan_en`` and ``test_mode`` must be held at 0. For scan shift both are 1 and both clocks run at
25 MHz. ``scan_en`` opens every clock gate, root and register-level, and ``test_mode`` takes the resets straight from
their pins.

========  ================  ========  ================  ================
chains    clock             flops     input             output
========  ================  ========  ================  ================
0 to 6    ``clk``           789-790   ``scan_in[6:0]``  ``scan_out[6:0]``
7         ``pclk``          88        ``scan_in[7]``    ``scan_out[7]``
========  ================  ========  ================  ================

In release 1.1 the chains hold all 5,612 flops (``make scan-shift`` in its sign-off). Release 1.2 adds the
``TRIG_FALL`` register to chain 5, one of the shortest ``clk`` chains, which then holds 790 flops, so the chain
lengths still differ by one flop at most and all 5,613 flops shift (``make scan-shift`` in the 1.2 sign-off). Scan
patterns made for release 1.1 do not fit release 1.2. The SRAMs are not in the chains and have no BIST
connection, because their BIST ports are tied off inside the block.

Port timing
-----------

Every budget counts from the mean clock arrival at the registers (see Clocks), with each input driven by an
``sg13g2_buf_4`` and each output loaded with 20 fF.

===========================  ==============  =============  ==============
ports                        clock           input delay    output delay
===========================  ==============  =============  ==============
``mod_data``, ``mod_valid``  clk             3.4 ns
``trig_in``                  clk             4.4 ns
``m_axis_*``                 clk             5.3 ns         5.3 ns
``apb_*``                    pclk            16 ns          16 ns
``scan_*``                   clk or pclk     40% of period  40% of period
all ports in ``shift``       both at 40 ns   16 ns          16 ns
===========================  ==============  =============  ==============

The least input and output delay is 0 ns everywhere. The Liberty models meet every budget at both corners
(``make check-handoff``). In the chip top of ``runs/handoff_readback.rst`` they give the block's own slack within
3% of the period.

Time setup with the slow model and hold with the fast one. For that check every port of the model reads within
2 ps of the block's own timing, counted from the mean arrival with no driver and no slew at the pin, and
``make check-handoff`` fails otherwise. The input check arcs carry the block's 5% derates and, on the clock side,
5% more in place of the derate of the register that the budgets count from. Inputs have separate setup and hold
arcs. The flow moves each input's arc for the model's check, and each output's clock-to-output table, until the
model reads the block's own slack for that check (``runs/handoff_per_check.rst``). Inputs then read within 15 ps
in the other check (12 ps at ``scan_en``, whose loads are the clock gates). An output has one clock-to-output delay
for both checks, which the chip derates itself, so the other check reads the outputs better than the block's own
timing by up to these figures:

=========  ===========  ================  ===============  ================
model      other check  ``m_axis_*``      ``apb_*``        ``scan_out``
=========  ===========  ================  ===============  ================
slow       hold         0.137 ns          0.016 ns         0.142 ns
fast       setup        0.063 ns          0.008 ns         0.067 ns
=========  ===========  ================  ===============  ================

These figures come from ``make check-handoff`` on the release 1.1 layout (0.075, 0.003 and 0.085 ns at slow on
release 1.0). A chip that checks
hold at the slow corner or setup at the fast corner, and meets an output there by less than its figure, must time
that path flat with the netlist and SPEF.

Antenna
-------

Every input pin is protected inside the block, so the chip needs no diode of its own at our pins. Before global
routing, an ``sg13g2_antennanp`` diode is placed beside the first gate of each input net (``flow/antenna_diodes.tcl``)
and routed to it, within 10 um of that gate. Whatever wire the chip joins to an input pin therefore reaches a gate
that already has 2.0154 um2 of diffusion on its net. The gate area behind one input pin is 0.181 um2 on most pins,
where an input buffer takes the signal, and ranges from 0.109 um2 (delay cells on most modulator inputs) to 1.934 um2
(``scan_en``). With the diode in place the kit's rules for protected gates apply to the chip's wire: a metal ratio of
20,000 and a via ratio of 500, that is at least 2,180 um2 of metal and 54 um2 of via cuts on any input net. Outputs
are driven by standard cells, whose drain diffusion protects the chip's wire in the same way. On the layout of
``runs/antenna_protection.rst`` the stricter antenna deck finds no marker, and no input gate at half its limit or
more.

SRAM delay pins
---------------

The kit's datasheet of each SRAM asks for ``A_DLY`` to be tied to 1. Both wrappers (``rtl/acq_sram_512x64.sv``
and ``rtl/acq_sram_1024x64.sv``) tie it to ``1'b1``, and in the final netlist a tie-high cell drives ``A_DLY`` of
all five macros. These single-port macros have no ``B_DLY``. The macros' timing models ignore the pin, so only the
netlist shows it.

Estimates
---------

The SRAMs come as the kit's Liberty views and abstracts, with no extracted layout of their own. These figures
rest on those views and are estimates:

* the SRAMs' share of the workload power (7.65 mW) and with it the block's supply current,
* the static drop, because the abstracts carry the SRAMs' supply pins and not their inner grid.

The SRAM timing comes from the kit's views at the slow and fast corners, so it is no estimate in this sense.
