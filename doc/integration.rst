Integration notes
=================

Two macros, and a third in its first measured pass, are built from one RTL. ``acq_core`` is delivered as a hard macro of 2074.08 x 1383.48 um (2.87 mm2),
the die and pins of releases 1.1 and 1.2 (2095.20 x 1398.60 um in release 1.0, with the pins on the same edges in
the same order). ``acq_core_deep`` is 2372.64 x 1583.82 um (3.76 mm2), with the same ports on the same edges. Both
use Metal1 to TopMetal1 and leave TopMetal2 to the chip. The ports and registers are specified in :doc:`interface`,
and the floorplan and grid in :doc:`spec/floorplan`.

Figures in these notes come from the release 2.1 release run (``runs/release_2_1.rst``), in which both cores
ended SIGNOFF PASS from a fresh clone, unless another run is named; release 3.0's figures are in
``runs/release_3_0.rst`` and release 3.1's in ``runs/release_3_1.rst``. The views of both 2.1 cores were read back in a
chip top as in ``runs/handoff_readback.rst``, every port within 3% of the clock period (see Views).

Fast grade (release 4.0, frozen RTL)
------------------------------------

``acq_core_fast`` is the standard core for 8.192 MHz modulators, with ``clk`` at 7.76 ns (128.9 MHz) and
``pclk`` at 25 MHz as before. Its ports, registers, ``ID`` and stream are the standard core's, and its views carry
the name ``acq_core_fast``, so a chip library can hold it beside ``acq_core``. Its RTL is frozen and its outline
fixed at 2075.04 x 1383.48 um, one site column wider than the standard core, with every pin at its share of the
standard core's edge, so the pin order and sides are the standard core's. The ring banks read in two cycles, which
changes nothing at the ports. The first pass of the frozen RTL is signed off but not released
(``runs/fast_frozen_first_pass_4_0.rst``). Its views may serve floorplanning and early timing of a chip, and the
release brings the views to sign off against. The insertion at the slow, typical and fast corners is 1.83, 1.17 and
0.81 ns for ``clk`` and 0.42, 0.27 and 0.19 ns for ``pclk``, from sign-off's mean arrival at the registers.

Release 3.1
-----------

Release 3.1 keeps the 3.0 RTL, dies, pins and placement and builds the clock trees and everything after them
again (``runs/clock_tree_3_1.rst``), so function, ports, registers, scan chains and spare places are 3.0's, and
the timing and clock insertion are new. Both cores are signed off, the deep core too. The insertion from each clock
pin, entry buffer included, is sign-off's mean arrival at the registers in the 3.1 record run:

======================  =========  ============  ============  ============  ========================
core                    clock      slow          typical       fast          register spread, worst
======================  =========  ============  ============  ============  ========================
``acq_core``            ``clk``    2.07 ns       1.33 ns       0.91 ns       77.1 ps
``acq_core``            ``pclk``   0.42 ns       0.28 ns       0.19 ns
``acq_core_deep``       ``clk``    2.29 ns       1.43 ns       0.94 ns       60.3 ps
``acq_core_deep``       ``pclk``   0.43 ns       0.27 ns       0.19 ns
======================  =========  ============  ============  ============  ========================

The deep core's ``clk`` insertion rose by about 0.5 ns at the slow corner over 2.1's 1.78 ns, because the clock trim
on the routed layout now slows early branches to the late ones; a chip balanced to 3.0's views must balance its tree
again. The SRAM clock pins hang one level up and are not trimmed, so they are now up to 0.33 ns before the registers
at the slow corner on the deep core, which the chip sees only through the block's own timing (its worst path, into
an SRAM, has +1.07 ns).

Release 3.0
-----------

Release 3.0 builds both cores from RTL again, on the 2.1 dies and with the 188 signal pins at their 2.1 places
(``flow/pins/``), so both drop into the slots of 2.1 and 2.2. The function is 2.2's on both: ``CONFIG.TRIG_BOTH``
(bit 5) lets both edges of ``trig_in`` trigger. The standard core reads ``ID`` ``0x4B46_0103`` as in 2.2, and the
deep core ``0x4B46_0183``, so a 2.2 driver uses ``TRIG_BOTH`` on a 3.0 deep core by the version rule on ``ID`` bits
6:0 and never on a 2.x one (``0x4B46_0182``). Bit 4 stays ``PRETRIG_HIGH`` on the deep core and reserved on the
standard one (:doc:`interface/registers`).

The layouts are new, so timing, clock insertion, scan chains and the spare cells' places differ from 2.1 and 2.2,
and scan patterns belong to the 3.0 layouts. Both resets and ``scan_en`` now reach their loads through kept trees
(Resets below), and every gate stays at 180 or less on the stricter antenna deck, which leaves room for the chip's
own wire at a pin. The hand-off views are written from the 3.0 layouts and were read back in the chip top
(``runs/release_3_0.rst``). The deep core's clock skew stands open at 0.114 ns against 0.10 ns
(``runs/clock_skew_3_0.rst``).

Release 2.2
-----------

Release 2.2 adds ``CONFIG.TRIG_BOTH`` (bit 5) to the standard core: with it set, both edges of ``trig_in`` trigger
and ``TRIG_FALL`` is ignored. ``ID`` reads ``0x4B46_0103``, and the reserved ``CONFIG`` bits are 15:6 and 4
(:doc:`interface/registers`). A driver finds ``TRIG_FALL`` where ``ID`` bits 6:0 read 2 or more and ``TRIG_BOTH``
where they read 3 or more; bit 7 marks the deep core.

The change is made in metal alone on the 2.1 layout of ``acq_core``, as ``acq_core_metal``. The cells, their
places and the fill cells are 2.1's, so the base layers of the 2.1 masks can be used as they are. The die, the 188
signal pins and the abstract are 2.1's too. Seven spare cells now carry the change (Spare cells below), and 27 nets
were routed again. Clock insertion and the scan chains are 2.1's, with one exception: the spare flop that holds
``TRIG_BOTH`` (``spare_889_1032_sdfrbp_1``, in its 2.1 chain and place) is now clocked from a leaf of the
configuration registers' gate. The chains shift as in 2.1, but the logic in front of several flops has changed, so
scan patterns must be made again for 2.2. The hand-off views are written again from the fixed layout and were read
back in the chip top with the worst port at 1.8% of the period, as 2.1 (``runs/metal_2_2.rst``).

``acq_core_deep`` stays at release 2.1 and is rebuilt unchanged (its final DEF equals 2.1's byte for byte).

Release 2.1
-----------

Release 2.1 changes the layout alone: the RTL is 2.0's (freeze ``7a55fce``), and so are the dies and the 188 signal
pins of each core, placed again at exactly their 2.0 positions from ``flow/pins/``. Two things are new in both
cores. Spare cells stand in groups over the rows (Spare cells below), so that a later fix can be made in metal
alone. Each clock pin drives one entry buffer at the pin (Clocks below), so the chip sees one small, known load on
``clk`` and ``pclk``. Timing, clock insertion and scan chains differ from 2.0's, so scan patterns made for 2.0 do
not fit 2.1.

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

The deep core
-------------

``acq_core_deep`` is a hard macro of 2372.64 x 1583.82 um (3,757,835 um2), 298.56 um wider and 200.34 um taller
than ``acq_core``, fixed at the release 2.0 RTL freeze. Its ports lie on the same edges and layers as the standard core's, but
at other places and not in the same order along an edge, so a chip built for ``acq_core`` needs its routes to the
pins drawn again. Pin centres from the lower left corner of the outline, as the abstract gives them (generated by
``python3 scripts/pin_table.py build/acq_core_deep/handoff/acq_core_deep.lef``):

======================  =============  =========  ====  =========  =======
port                    edge           layer      pins  from (um)  to (um)
======================  =============  =========  ====  =========  =======
``apb_paddr[11:0]``     north          Metal2     12    902.88     935.52
``apb_penable``         north          Metal2     1     952.80     952.80
``apb_prdata[31:0]``    north          Metal2     32    951.84     1015.20
``apb_pready``          north          Metal2     1     953.76     953.76
``apb_psel``            north          Metal2     1     934.56     934.56
``apb_pslverr``         north          Metal2     1     980.64     980.64
``apb_pwdata[31:0]``    north          Metal2     32    825.12     897.12
``apb_pwrite``          north          Metal2     1     899.04     899.04
``clk``                 north          Metal2     1     1182.24    1182.24
``m_axis_tdata[63:0]``  east           Metal3     64    68.46      130.62
``m_axis_tlast``        east           Metal3     1     75.18      75.18
``m_axis_tready``       east           Metal3     1     131.46     131.46
``m_axis_tvalid``       east           Metal3     1     114.66     114.66
``mod_data[15:0]``      west           Metal3     16    505.26     1109.22
``mod_valid``           west           Metal3     1     991.62     991.62
``pclk``                north          Metal2     1     931.68     931.68
``presetn``             north          Metal2     1     1026.72    1026.72
``rst_n``               north          Metal2     1     1027.68    1027.68
``scan_en``             south          Metal2     1     819.36     819.36
``scan_in[7:0]``        south          Metal2     8     814.56     1291.68
``scan_out[7:0]``       south          Metal2     8     815.52     1292.64
``test_mode``           south          Metal2     1     1030.56    1030.56
``trig_in``             east           Metal3     1     925.26     925.26
``VDD``                 over the core  TopMetal1  84
``VSS``                 over the core  TopMetal1  40
======================  =============  =========  ====  =========  =======

Supply: 41 ``VDD`` and 40 ``VSS`` straps on TopMetal1, 4 um wide, one pair in every 60 um across the whole height,
as on the standard core. The ``VDD`` strap at x = 1538.46 um, beside the pin edge of the FIFO, which stands turned
(R90) in the south-east corner of the centre strip, is drawn in the abstract as 44 pieces between y = 127.89 and
794.43 um; the grid joins the FIFO's supply bars from it (:doc:`spec/floorplan`). The chip feeds both nets from
TopMetal2 straps crossing the TopMetal1 pins at least every 200 um, as for the standard core; sign-off measured
0.31 mV (0.025%) of static drop inside the deep core on that feed.

The abstract obstructs Metal1 to TopMetal1 over the whole outline, which holds the turned FIFO (x 1313.28 to
1504.62 um, y 11.34 to 795.82 um, obstructions of its own on Metal1 to Metal4). The chip may route nothing inside
the outline on those layers. ``ID`` reads ``0x4B46_0182``; a driver tells the deep core by bit 7.

The views of the deep core were read back in the chip top of ``tests/handoff/chip_top.v`` with the deep core in
place of the standard one (``make handoff-readback CORE=acq_core_deep``): the LEF gives the outline above and 188
signal pins, and the Liberty views give every port of the read-back within 1.7% of the clock period of the block's
own timing (``readback_compare: PASS, 52 figures, 0 outside 3% of the clock period``).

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

The SDC views waive hold between ``clk`` and ``pclk`` only on paths that leave a register, so they list the
launching registers by name (about 480 kB a view, names as in the block's netlist). Each Liberty view is written in a session of its own, without the input driving cell, so the fast view carries the
fast clock-to-output times and no arc counts a driver twice. The models are written with ``scan_en`` and
``test_mode`` free, so that these two inputs get setup and hold arcs too.

Read back in the chip top of ``runs/handoff_readback.rst`` (``make handoff-readback``, with ``CORE=acq_core_deep``
for the deep core), the 2.1 views give every one of the 52 port figures within 1.8% (standard) and 2.0% (deep)
of the clock period of the block's own timing, the ``clk`` inputs included. In release 2.0 the standard core's
``clk`` inputs read up to 3.3% apart at the slow corner: its tree's root buffer stood 393 um from the ``clk`` pin, so
the pin carried 87 fF, which the block's own timing drove through the port budgets' ``sg13g2_buf_4`` (0.11 ns)
while the model leaves the driver to the chip. The entry buffer takes that load inside the block. ``make
check-handoff``, which holds each model to the block's own port timing with no driver and no slew at the pin,
passes on both cores within 2 ps.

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
pins. Sign-off measured 0.31 mV (0.026%) inside the standard core and 0.40 mV (0.033%) inside the deep core on the workload run.

On that workload the standard core draws 26.18 mW at the typical corner, about 22 mA from 1.2 V, and the deep core
26.17 mW (24.71 and 25.51 mW in release 2.0, before the spares and entry buffers; 24.67 mW in release 1.1 and 1.2,
43.27 mW in release 1.0, before the register-level clock gates). The SRAM
share and the drop are estimates, because the SRAMs enter them only through the kit's Liberty power and abstract
views (see Estimates).

Clocks
------

``clk`` (103 MHz) enters at x = 1032.48 um on the north edge of the standard core (1182.24 um on the deep core) and
``pclk`` (25 MHz) on the same edge (876.00 and 931.68 um). The two clocks are unrelated and may come from different
sources. Both must run during a reset and after it.

Since release 2.1 each clock pin drives one buffer (``sg13g2_buf_8``, ``clk_entry`` and ``pclk_entry``) in the row
under the pin, so the chip's tree sees one small, known load at each clock pin, whatever the block's tree does
below it. The Liberty views give it as the pin's capacitance (the buffer's input and a stub of about 13 um):

======================  =========  ============  ============  ======================
core                    clock      slow view     fast view     release 2.0, slow view
======================  =========  ============  ============  ======================
``acq_core``            ``clk``    11.1 fF       11.8 fF       87.3 fF
``acq_core``            ``pclk``   11.2 fF       11.9 fF       29.1 fF
``acq_core_deep``       ``clk``    11.1 fF       11.8 fF       13.8 fF
``acq_core_deep``       ``pclk``   12.0 fF       12.5 fF       20.1 fF
======================  =========  ============  ============  ======================

The chip should balance its own tree to the mean arrival at the block's registers, which is also the point that the
port budgets count from. The Liberty views carry the insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on each clock pin. The shift mode has the same tree and the same insertion, because
only the periods differ. The insertion from each pin, entry buffer included, is sign-off's mean arrival at the
registers of the clock, in the 2.1 record run:

======================  =========  ============  ============  ============  ========================
core                    clock      slow          typical       fast          register spread, worst
======================  =========  ============  ============  ============  ========================
``acq_core``            ``clk``    2.02 ns       1.28 ns       0.86 ns       84.5 ps (slow)
``acq_core``            ``pclk``   0.42 ns       0.27 ns       0.18 ns       18.2 ps (fast)
``acq_core_deep``       ``clk``    1.78 ns       1.11 ns       0.74 ns       81.3 ps (slow)
``acq_core_deep``       ``pclk``   0.41 ns       0.26 ns       0.18 ns       10.6 ps (slow)
======================  =========  ============  ============  ============  ========================

The mean arrival is sign-off's, midway between early and late arrivals with the 5% derates, and the point that the
port budgets count from. The spread of the register arrivals at the corner where it is largest is sign-off's clock
skew (0.085 ns on the standard core, 0.081 ns on the deep core). The flow sizes the tree's leaves on the routed
layout at the slow, typical and fast corners together (``runs/spares_2_1.rst``). The insertion differs from 2.0's
(1.79 and 1.98 ns at the slow corner): the standard core's tree keeps at most 500 um between its cells, both trees
are new, and both include the entry buffer. A chip that balanced its tree to 2.0's views must balance it again.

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

Both pins are timed to one period of their clock (the core clock's for ``rst_n``, 40 ns for ``presetn``). In
functional mode they have no hold requirement, since each is released through its synchronizer. In shift mode
``test_mode`` takes both pins straight to the registers' reset pins, so their release there has a removal check
against the registers' clock, counted like the other inputs from the mean arrival: ``rst_n`` from that of ``clk``,
at the ``pclk`` registers it reaches too, and ``presetn`` from that of ``pclk``. The routed hold repair times that
check, and the flow stops if any register that either pin reaches has no removal check or one met by less than
0.05 ns (``flow/check_removal.tcl``). Since release
3.0 both resets reach their registers through trees that are built by location and kept as built (:doc:`spec/floorplan`,
Reset and scan-enable trees): at most four buffer levels, at most seven loads a buffer, so that every tree net can
take one more load in a metal fix, and no bottom group wider than 100 um. ``scan_en`` has such a tree too, with
eight loads a buffer. ``make tree-report`` gives their release times and slacks (``runs/trees_3_0.rst``). The Liberty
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
0 to 6    ``clk``     815 (833-834)       ``scan_in[6:0]``  ``scan_out[6:0]``
7         ``pclk``    88                  ``scan_in[7]``    ``scan_out[7]``
========  ==========  ==================  ================  =================

The chains hold all 5,793 flops of the standard core and 5,920 of the deep core (in brackets), the 180 and 216 spare
flops among them, each shifted through by ``make scan-shift`` in its sign-off (5,613 and 5,704 in release 2.0). The chains are stitched again on every layout, so scan patterns belong to
one layout. The SRAMs are not in the chains and have no BIST connection, because their BIST ports are tied off
inside the block.

Spare cells
-----------

Both cores carry groups of spare cells, every group the same mix of 20 cells (301 um2): 2 ``inv_2``, 2 ``nand2_1``,
2 ``nor2_1``, ``and2_1``, ``or2_1``, ``xor2_1``, ``mux2_1``, ``a21oi_1``, ``o21ai_1``, ``buf_4``, 2 scan flops
``sdfrbp_1``, 4 ``tielo`` and a ``tiehi``. The standard core has 90 groups (1,800 cells, 27,107 um2), the deep core
108 (2,160 cells, 32,529 um2). They are spread so that every register of a core has a group centre within 150 um
(Manhattan); :doc:`spec/floorplan` (Spare cells) gives the regions, pitches and a worked example. Each cell is named
``spare_X_Y_KIND_N``, where X and Y are its group's centre in whole um. The spares are in the final netlist, the
DEF, the GDS and the hand-off netlist, so the chip's LVS sees them; the Liberty views have no arc through them.

``make spares`` lists the groups of a final layout (``build/CORE/spares/inventory.txt``): each group's centre and
cells by kind, and the nearest clock leaf and ``scan_en`` leaf with fewer than eight loads, with their distance.

A fix in metal alone may change Metal1 to TopMetal1 and their vias; the base layers, the cells and their places
stay, as sign-off's frozen check (``base_layers``) holds them. For each spare it uses, the fix:

#. clears ``dont_touch`` on the spare gate (gates and ties carry it in the database, so that no repair changes
   them; a pin of a ``dont_touch`` cell cannot be disconnected);
#. cuts the input from its group's tie net: each gate input sits on a ``tielo`` net of the group, at most eight
   inputs a tie cell; a spare flop has ``D`` on a ``tielo`` net and ``RESET_B`` on the group's ``tiehi`` net. The
   tie nets are ``dont_touch`` as well, and each still serves the group's other spares, so the flag is cleared on
   the tie net only while the pin is cut and set again at once;
#. connects the inputs and the output, whose pin is open;
#. for a flop, keeps it in its scan chain and on ``scan_en`` (it already is), changes only ``D``, ``RESET_B`` if the
   state needs a reset, and its clock if needed. Each spare flop is clocked behind the CIC, lane or capture root
   gate, which is off while acquisition is stopped, so a flop whose state must change while stopped (a register
   of ``CONFIG``, say) moves its clock pin to a leaf of the gate of the registers it joins, where ``D`` can take
   the write data as it is, or to a leaf of the free part of ``clk`` with the group's ``mux2`` holding its value.
   Clock leaves take at most eight loads (the kit's fanout limit), so the fix takes a leaf with a load to spare.
   Many spare flops share their leaf with spares alone: on the 2.x layouts 110 leaves of the standard core
   held 144 of its 180 spare flops and nothing else (deep core 127 leaves and 178 of 216). Moving the only flop
   of a leaf would leave a clock buffer driving nothing, so a fix takes a flop that shares its leaf. The reset, the data and
   every other net the fix loads are counted against the fanout limit too: the configuration reset branch
   beside ``TRIG_FALL`` already had eight loads, so the 2.2 fix took the next branch of the same reset.

Release 2.2's spare guard (``flow/spare_guard.tcl`` at commit ``179055c``) ran after its fix and on its final
database: every unused spare kept its master, place and tie nets, with ``dont_touch`` on the cell and the tie
nets, and every spare that the fix used kept its master and place. A later fix can take it from there.

The 2.2 fix used seven spares of four groups:

==============================  =========  ==========================================================
spare                           kind       role
==============================  =========  ==========================================================
``spare_889_1032_sdfrbp_1``     sdfrbp_1   ``TRIG_BOTH``, ``D`` from ``host_wdata[5]``
``spare_889_1032_mux2_0``       mux2_1     edge select: ``TRIG_FALL``, or ``trig_previous`` with ``TRIG_BOTH``
``spare_889_1304_or2_0``        or2_1      bit 5 back into ``CTRL``'s reserved bits, beside bit 3
``spare_1037_1168_inv_1``       inv_2      read bit 5: the read multiplexer's term inverted
``spare_1037_1168_a21oi_0``     a21oi_1    read bit 5: ``CONFIG`` select and ``TRIG_BOTH`` joined in
``spare_889_1168_inv_1``        inv_2      read bit 0: the read multiplexer's term inverted
``spare_889_1168_nor2_1``       nor2_1     read bit 0: the word-0 select joined in (``ID`` minor 3)
==============================  =========  ==========================================================

A fix that needs state takes a spare flop rather than a new one: the spare flops are already in their chains and on
``scan_en``, whose leaves hold at most eight loads, and a new scan flop would need a ``scan_en`` leaf with a load to
spare, which ``make spares`` names for each group (on the 2.1 layouts the farthest such leaf is 232 um from its
group on the standard core and 389 um on the deep core; every group has a clock leaf with a load to spare within
73 um). The flow keeps the spares fixed and unchanged through every stage after placement and stops if one is
missing, moved or resized (``flow/check_spares.tcl``).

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
