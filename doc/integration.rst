Integration notes
=================

Two macros are built from one RTL. ``acq_core`` is delivered as a hard macro of 2074.08 x 1383.48 um (2.87 mm2),
the die and pins of releases 1.1 and 1.2 (2095.20 x 1398.60 um in release 1.0, with the pins on the same edges in
the same order). ``acq_core_deep`` is 2372.64 x 1583.82 um (3.76 mm2), with the same ports on the same edges. Both
use Metal1 to TopMetal1 and leave TopMetal2 to the chip. The ports and registers are specified in :doc:`interface`,
and the floorplan and grid in :doc:`spec/floorplan`.

Figures in these notes come from the routed layouts of the release 2.0 record run (``runs/signoff_2_0.rst``) unless
another run is named. The deep core is not signed off yet (its clock skew is open), so its figures are those of its
first full pass. The hand-off views of release 1.1 were read back in a chip top as in ``runs/handoff_readback.rst``,
and those of 1.2 in the same way within 3% of the clock period. The 2.0 views have not been read back in a chip top.

Release 2.0
-----------

Release 2.0 builds the standard core from RTL again, with the function of release 1.2: ``CONFIG.TRIG_FALL``
selects the falling edge of ``trig_in``, and ``ID`` reads ``0x4B46_0102``. Die, pins and pin order are those of 1.1
and 1.2, so the views drop into the same slot, but the layout is new: timing, clock insertion and scan chains
differ from 1.2's, and scan patterns made for 1.2 do not fit it.

``acq_core_deep`` keeps 512 samples per channel, so a capture can take up to seven pre-trigger blocks (448 samples
per channel), with bit 2 of the length in ``CONFIG.PRETRIG_HIGH`` (bit 4). Its ``ID`` reads ``0x4B46_0182``: minor
version 2 with bit 7 set. A driver of release 1.2 reads minor version 2 and runs it as a standard core, with every
1.2 setting meaning the same. A driver that knows bit 7 may use the longer pre-trigger history and the longer
hold-off without loss (:doc:`interface/registers`). The start-up clear takes about 2,054 cycles in place of 1,030.
Stream, counters, clocks, resets, scan and port budgets are the standard core's.

Views
-----

``make handoff`` writes every view of a core from its final routed database into ``build/CORE/handoff/``, and
``make check-handoff`` checks them against the layout, the floorplan and the port budgets (``CORE=acq_core``, the
default, or ``CORE=acq_core_deep``). The deep core's files carry its own name, ``acq_core_deep``.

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
across the whole height, one ``VDD`` and one ``VSS`` strap in every 60 um. The
chip joins them from horizontal TopMetal2 straps, and each net must have a TopMetal2 strap crossing its TopMetal1
pins at least every 200 um of height, with vias at every crossing. The block's drop was measured with exactly
that feed.

The specification allows 3% of static drop per rail for chip and block together, because their drops add. Each
level gets half of it: 1.5% (18 mV) inside the block, and 1.5% for the chip grid down to the block's TopMetal1
pins. Sign-off measured 0.29 mV (0.024%) inside the standard core and 0.32 mV (0.027%) inside the deep core on the
workload run.

On that workload the standard core draws 24.70 mW at the typical corner, about 21 mA from 1.2 V, and the deep core
25.46 mW (24.67 mW in release 1.1 and 1.2, 43.27 mW in release 1.0, before the register-level clock gates). The SRAM
share and the drop are estimates, because the SRAMs enter them only through the kit's Liberty power and abstract
views (see Estimates).

Clocks
------

``clk`` (103 MHz) enters at x = 1032 um on the north edge and ``pclk`` (25 MHz) beside it on the same edge. The
two clocks are unrelated and may come from different sources. Both must run during a reset and after it.

The chip should balance its own tree to the mean arrival at the block's registers, which is also the point that the
port budgets count from. The Liberty views carry the insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on each clock pin. The shift mode has the same tree and the same insertion, because
only the periods differ.

======================  =========  ======  ============  ============  =============
core                    clock      corner  mean arrival  late range    spread
======================  =========  ======  ============  ============  =============
``acq_core``            ``clk``    slow    1.75 ns       1.82-1.91 ns  84 ps
``acq_core``            ``clk``    fast    0.73 ns       0.72-0.82 ns  99 ps
``acq_core``            ``pclk``   slow    0.45 ns       0.48-0.49 ns  8 ps
``acq_core_deep``       ``clk``    slow    2.11 ns       2.20-2.31 ns  104 ps
``acq_core_deep``       ``clk``    fast    0.89 ns       0.92-1.02 ns  94 ps
``acq_core_deep``       ``pclk``   slow    0.45 ns       0.48-0.49 ns  10 ps
======================  =========  ======  ============  ============  =============

The late range holds the 5% derate, and the mean lies midway between early and late arrivals, as sign-off counts
it. The spread is that of the registers' late arrivals, whose largest value over the corners is sign-off's clock
skew (``runs/clock_tree_2_0.rst``). Since release 2.0 the tree is built on the kit's extraction rules, and the
standard core's insertion at the slow corner is about 0.2 ns shorter than in releases 1.1 and 1.2, so a chip that
balanced its tree to them must balance it again.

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

Both pins are timed to one period of their clock (9.71 ns for ``rst_n`` and 40 ns for ``presetn``). In functional
mode they have no hold requirement, since each is released through its synchronizer. In shift mode ``test_mode``
takes both pins straight to the registers' reset pins, so their release there has a removal check against the
registers' clock, counted like the other inputs from the mean arrival. Since release 2.0 the routed hold repair
times that check and the flow stops if it is met by less than 0.05 ns (``runs/clock_skew_2_0.rst``). The Liberty
views give both pins recovery arcs as setup arcs only, as in functional mode. :doc:`spec/control` (Resets) says
what each reset clears.

Scan
----

In functional use ``scan_en`` and ``test_mode`` must be held at 0. For scan shift both are 1 and both clocks run at
25 MHz. ``scan_en`` opens every clock gate, root and register-level, and ``test_mode`` takes the resets straight from
their pins.

========  ==========  ==================  ================  =================
chains    clock       flops               input             output
========  ==========  ==================  ================  =================
0 to 6    ``clk``     789-790 (802-803)   ``scan_in[6:0]``  ``scan_out[6:0]``
7         ``pclk``    88                  ``scan_in[7]``    ``scan_out[7]``
========  ==========  ==================  ================  =================

The chains hold all 5,613 flops of the standard core and 5,704 of the deep core (in brackets), each shifted through
by ``make scan-shift`` in its sign-off. The chains are stitched again on every layout, so scan patterns belong to
one layout. The SRAMs are not in the chains and have no BIST connection, because their BIST ports are tied off
inside the block.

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
arcs. The flow moves each input's setup and hold arcs, and each output's clock-to-output table for the model's check,
until the model reads the block's own slack (``runs/handoff_per_check.rst``), so inputs read within 2 ps in both
checks. Since release 2.0 the other check's input arcs are moved too: on the 2.0 layouts ``scan_en``, whose loads
include the clock gates, read up to 34 ps better than our own setup at the fast corner before. An output has one clock-to-output delay
for both checks, which the chip derates itself, so the other check reads the outputs better than the block's own
timing by up to these figures:

=========  ===========  ================  ===============  ================
model      other check  ``m_axis_*``      ``apb_*``        ``scan_out``
=========  ===========  ================  ===============  ================
slow       hold         0.137 ns          0.016 ns         0.142 ns
fast       setup        0.063 ns          0.008 ns         0.067 ns
=========  ===========  ================  ===============  ================

These figures come from ``make check-handoff`` on the release 1.1 layout (0.075, 0.003 and 0.085 ns at slow on
release 1.0). On the 2.0 standard core the slow model's outputs read up to 0.137 ns better in hold. A chip that checks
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

The kit's datasheet of each SRAM asks for ``A_DLY`` to be tied to 1. Every wrapper (``rtl/acq_sram_512x64.sv``,
``rtl/acq_sram_1024x64.sv`` and ``rtl/acq_sram_2048x64.sv``) ties it to ``1'b1``, and in the final netlist a tie-high
cell drives ``A_DLY`` of all five macros of each core. These single-port macros have no ``B_DLY``. The macros' timing models ignore the pin, so only the
netlist shows it.

Estimates
---------

The SRAMs come as the kit's Liberty views and abstracts, with no extracted layout of their own. These figures
rest on those views and are estimates:

* the SRAMs' share of the workload power and with it the block's supply current,
* the static drop, because the abstracts carry the SRAMs' supply pins and not their inner grid.

The SRAM timing comes from the kit's views at the slow and fast corners, so it is no estimate in this sense.
