Release 2.1: spare cells and the clock entry
============================================

Both cores get groups of spare cells and a buffer at each clock pin, from the 2.0 RTL (freeze ``7a55fce``) on the
2.0 dies and pins. This record follows the layouts that decided the flow, each built from placement to the final
database with ``make CORE=... final``; sign-off figures come from ``signoff run ... --only clocks`` on the same
layout unless the record run is named.

Spares and pins
---------------

``flow/floorplan.py`` gives 90 groups to the standard core (west field 5 x 8, centre strip 3 x 10, bands A and B
5 x 2 each) and 108 to the deep core (west field 5 x 9, centre strip 3 x 12, above the FIFO 2 x 5, the FIFO channel
1 x 7, bands A and B 5 x 1), 20 cells and 301 um2 a group: 1,800 cells and 27,107 um2, 2,160 cells and 32,529 um2.
On the placed layouts the farthest register is 140.0 um (standard) and 142.1 um (deep) from a group centre.

=== ============================================================ ==================================================
#   change                                                       result
=== ============================================================ ==================================================
1   spares made at the start of the scan stitching, all spare    the lanes' rows 2% denser (lane guide 55.6 ->
    flops clocked behind the CIC root gate                       57.7%, spares 2.1%); global routing of the
                                                                 standard core ended with 3 gcell edges over on
                                                                 Metal2 in the lanes, 1 after the hold repair
                                                                 (release 2.0's first route ended with 1, then 0);
                                                                 deep clk spread 147 ps slow before the trim and
                                                                 118 after, port distance 70 ps: the CIC tree
                                                                 reached over the whole west field
2   the pin placer moved 12 of the standard core's pins (scan    2.0's pins kept: ``flow/pins/*.tcl`` from the 2.0
    pins up to 92 um, ``m_axis_tdata[50]`` 0.84 um)              layouts; placed in the floorplan they made the
                                                                 flow skip its first global placement (all pins
                                                                 placed), so the stitching saw unplaced cells; they
                                                                 are placed just before the pin placer instead,
                                                                 and the 188 pins equal 2.0's
3   lane and CIC guides count the spare groups inside them       lanes 181.44 -> 185.22 um; one edge over on the
    (one row more a lane)                                        CIC's horizontal capacity after the hold repair
4   overflow report read again                                   the report of the incremental route listed the
                                                                 markers of the first route, which it had cleared
                                                                 (the router warns of it, ``tools/README.rst``); with the markers dropped before
                                                                 each judged route there was no overflow
5   each group's flops on the root gate net of its nearest       standard: trim 89.5 / 75.1 ps (slow / fast),
    registers (CIC, lane or capture)                             sign-off clock skew 0.1003 ns (over 0.10), port
                                                                 skew 0.0552; deep: 74.9 / 69.8 ps, 0.0892 and
                                                                 0.0447 ns
6   flops on the nearest register's own gated net                standard 89.7 / 75.4 ps; deep 112.2 / 106.2 ps
7   as 6, then each spare flop moved after the tree to the       140 and 138 flops moved, 30 and 26 leaf cells
    nearest leaf within 60 um with a load to spare               removed; deep 122.9 / 120.6 ps; standard global
                                                                 routing one edge over
8   flops left out of the tree and hung on the nearest leaf      leaves are filled to 8 by the builder, so flops
    with a load to spare                                         landed up to 447 um (standard) and 792 um (deep)
                                                                 from their leaf; not routed
=== ============================================================ ==================================================

Spare flops as light leaves: in change 6, 35 spare flops had a leaf of their own and 54 pairs a leaf with no
other load, which came 30 to 40 ps early. Changes 7 and 8 tried to put them on their neighbours' leaves and made
the trees wider. Change 5 stands.

Clock skew of the standard core
-------------------------------

With change 5 the trim ended at 89 ps slow and sign-off read 0.1003 ns. Adding the typical corner to the trim
(sign-off's spread on 2.0's standard core was largest there) and a wider search gave 88.4 / 81.0 / 75.1 ps (slow /
typical / fast) and 0.1009 ns. Sign-off's register arrivals (``timing/func/CORNER/sta.tsv``) against the flow's own
(``make clock-branches``), less their mean difference, by branch at the slow corner:

========= ============== ==================
branch    sign-off less  spread within the
          own (ps)       branch (ps)
========= ============== ==================
capture   +19            7
CIC       +2             2
free      -9             2
lane      -19            2
slice     -11            2
========= ============== ==================

The difference is one figure for each branch, so it lies above the root gates. With sign-off's own parasitics read
into the flow's timer the pattern stays (capture +17, lanes -15), and ``set_delay_calculator`` does not change the
flow's timer, so the two timers differ, not the extraction. Above the root gates the entry buffer drove one net to
the capture root gate (358 um away) and two buffers of the top level (453 and 1,004 um). The layout tool's own
step that evens out a built tree could not help, since it counts the SRAM clock pins' intended offsets (188 ps)
and undid its round (``tools/README.rst``); ``-root_buf sg13g2_buf_16`` put a buffer ahead of the entry buffer on
the port net and was dropped.

================================ ==================== ==================== =====================================
``-distance_between_buffers``    standard: trim, skew deep: trim, skew     timers (sign-off less own, by branch)
================================ ==================== ==================== =====================================
none (builder's own)             88.4 / 81.0 / 75.1,  74.9 / 71.5 / 69.8,  -19 to +19 ps
                                 0.1009 ns            0.0892 ns
350 um                           99.5 / 85.7 / 83.8,  103.2 / 89.1 / 85.7, within 4 ps on both cores
                                 0.0946 ns            0.1067 ns
500 um                           84.9 / 76.6 / 81.7,  105.7 / 98.9 / 90.6, within 4 ps
                                 0.0845 ns            0.1017 ns
================================ ==================== ==================== =====================================

The last layouts of this table differ from the record run's in net names (``clk_root`` and
``pclk_root`` for the entry buffers' outputs, and the spare tie nets, since an instance and a net of one name stop
the netlist reader of sign-off's equivalence). The trim ended at the same figures after the renaming, but the
deep core then read 0.0813 ns of clock skew (0.0892 before), so the renaming moved its layout after the trim; we
did not trace where. At 500 um the entry buffer drives one inverter 9 um (standard) and 23 um (deep) away, and the
top of the tree is buffered. On the deep core the builder then put chains of single-load buffers into the free part of ``clk``, and
its spread after the trim stayed inside one branch (``u_ctrl``, 107 ps slow). The standard core takes 500 um and
the deep core the builder's own spacing (``flow/route.mk``), the best figure each core reached.

Clock entry
-----------

``flow/clock_entry.tcl`` put each entry buffer in the top row under its pin, 13.11 um from the pin's centre on both
cores. The port's loads moved to its output: 43 on ``clk`` (the root gates, the free register-level gates and the
tree's first cells) and 88 on ``pclk``. Pin capacitance in the hand-off Liberty views (slow / fast), and the worst
port of the chip-side read-back (``make handoff-readback``) as a share of the period:

==========================  ==============  ==============  =================================================================
core and pin                2.0             2.1             read-back worst, 2.0 -> 2.1
==========================  ==============  ==============  =================================================================
``acq_core`` ``clk``        87.3 / 71.7 fF  11.1 / 11.8 fF  3.3% (``clk`` inputs, slow) -> 1.8% (``mod_data[0]``, slow setup)
``acq_core`` ``pclk``       29.1 / 26.7 fF  11.2 / 11.9 fF
``acq_core_deep`` ``clk``   13.8 / 14.0 fF  11.1 / 11.8 fF  1.7% -> 2.0% (``trig_in``, slow setup)
``acq_core_deep`` ``pclk``  20.1 / 18.9 fF  12.0 / 12.5 fF
==========================  ==============  ==============  =================================================================

The 2.0 figures come from the 2.0 views built again from ``5d33cb3`` (``make handoff`` in a checkout of it).

Record run
----------

On ``26b8011``, with the build folder emptied::

    make clean
    make -j2 signoff SIGNOFF_FLAGS=--record

built both layouts from RTL and ended ``SIGNOFF PASS acq_core: 30 passed`` and ``SIGNOFF PASS acq_core_deep: 29
passed`` (not applicable: frozen, rebuilt, levels, record, and faults for the deep core), with every project check
passing on both (stall and assertion benches, scan shift through 5,793 and 5,920 flops, clock report, TopMetal2,
utilization, idle power, stricter antenna deck, hand-off views and their check), in 32 min 8 s. Its figures are in
``runs/signoff.csv``. Sign-off's ``equiv`` and ``rtl`` proved the final netlists, spares in them, equal to the
synthesized netlist and to the RTL; ``structure`` and ``constrained`` passed with no entry for the spares. The
layouts are the ones of the last trial above, cell for cell: the trim ended at 84.9 / 76.6 / 81.7 ps (standard) and
74.9 / 71.5 / 69.8 ps (deep), as there. ``make handoff-readback`` on both cores afterwards: PASS, 52 figures each,
the worst 1.8% (``mod_data[0]``, slow setup) (standard) and 2.0% (``trig_in``, slow setup) (deep).

Before and after
----------------

The 2.0 figures are the 2.0 release run's (``runs/release_2_0.rst``), the 2.1 figures the 2.1 record run's
(``make clean``, ``make -j2 signoff SIGNOFF_FLAGS=--record`` on ``26b8011``).

====================================  ================  =================  ============  =================
figure                                2.0 ``acq_core``  2.1 ``acq_core``   2.0 deep      2.1 deep
====================================  ================  =================  ============  =================
cells after synthesis                 29,500            29,500             29,949        29,949
placed cell area, final               651,163 um2       677,969 um2        671,275 um2   699,330 um2
spare cells and area                  (none)            1,800, 27,107 um2  (none)        2,160, 32,529 um2
final utilization, with spares        58.3%             59.3%              57.3%         58.1%
final utilization, without spares     58.3%             58.3%              57.3%         57.2%
setup slack, slow, functional         +1.394 ns         +1.467 ns          +1.143 ns     +1.968 ns
hold slack, fast, both modes          +0.085 ns         +0.098 ns          +0.093 ns     +0.094 ns
clock skew                            0.084 ns          0.0845 ns          0.091 ns      0.0813 ns
port skew                             0.047 ns          0.0453 ns          0.050 ns      0.0402 ns
workload power, typical               24.71 mW          26.18 mW           25.51 mW      26.17 mW
idle / wait of full-load cell power   4.6% / 8.2%       4.5% / 8.3%        6.7% / 10.2%  3.9% / 8.1%
clk pin capacitance, slow view        87.3 fF           11.1 fF            13.8 fF       11.1 fF
read-back worst, share of the period  3.3%              1.8%               1.7%          2.0%
====================================  ================  =================  ============  =================

Power rises by the spare flops and their clock leaves, which run whenever their root gate is open, and by the entry
buffers, which switch with every edge; the idle and wait windows keep the spare flops' root gates shut, and their
ratios stay. The placed cell area grows by the spares (27,107 and 32,529 um2) and the buffers of the larger trees.
