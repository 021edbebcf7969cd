Clock tree of release 3.1: the trace, its cause and the fix
===========================================================

Release 3.0 signed off the standard core at 0.093 ns of clock skew and left the deep core open at 0.114 ns against
0.10 ns. This record traces both trees, names the cause for each core, and gives the flow changes of release 3.1 with
what each attempt gave. The RTL is the 3.0 freeze (``3102a03``); dies, pins and the locked limits are unchanged.

Spreads below are the largest minus the smallest late rising arrival of the ``clk`` registers (spare flops
included, SRAM clock pins not), derates included, as the clock trim and sign-off's ``clock_skew_ns`` count them.
"Before the trim" is the routed layout that enters the routed hold stage, with its own extraction.

What was run
------------

``scripts/clock_trace.tcl`` writes every cell of the ``clk`` and ``pclk`` trees (cell and size, place, parent, input
arrival and slew, delay, fanout, routed length, load and distance from the centroid of its loads) and every clock
pin with its leaf and arrival, one corner per session. It was run on:

* the released 3.0 layouts (record run of ``0a2883b``) and the 2.1 release layouts (``8a8d19c``), before the trim
  (``eco/CORE.def`` with ``eco/routed_CORNER.spef``) and on the final layouts;
* a noise build: the 3.0 flow with ``PLACE_DENSITY`` 0.615 in place of 0.62, from synthesis;
* the controlled pair's second half: the 3.0 netlist and flow with the trees not kept (``flow/scan_stitch.tcl``,
  ``flow/drop_guides.tcl`` and ``flow/place_repair.tcl`` as at ``v2.1``), from synthesis;
* the clock tree stage alone, repeated on the 3.0 ``3_place.odb`` with the flow's settings (same skew and places
  as the flow's own stage: 79.3 ps), to read the places that the tree builder gives and what legalization does;
* the placed database after the tree stage (``4_cts.odb``), timed on the placement's wire estimates from the kit's
  extraction rules, as the builder and the repair after it see it.

The trial builds ran in scratch clones with ``make eco`` for each core at the fixed 8 threads.

Trace
-----

Builds and noise
~~~~~~~~~~~~~~~~

Before the trim, slow corner, the flow's extraction at the time (the layout tool's own), and the builder's own report
of skew:

================================ ====================== ====================== =========================
build                            standard: spread       deep: spread           builder's skew (std/deep)
================================ ====================== ====================== =========================
2.1 release                      95.7 ps                87.5 ps                -- / 64.2 ps
3.0 release (record run)         99.4 ps                149.0 ps               -- / 79.3 ps
3.0, density 0.615               107.8 ps               171.1 ps               68.5 / 90.5 ps
3.0, trees not kept              139.7 ps               130.4 ps               72.3 / 75.5 ps
3.0, root gates held (FIRM)      170.0 ps               135.5 ps               -- / 66.4 ps
3.0, builder on slow wires       138.7 ps               106.4 ps               78.3 / 64.9 ps
================================ ====================== ====================== =========================

The same netlist and flow move by 8 and 22 ps with a 0.005 change of density, and the builds span 99 to 170 ps
(standard) and 106 to 171 ps (deep). The controlled pair does not point at the kept trees: without them the
standard core read 40 ps wider and the deep core 19 ps narrower, both inside that span. Across the builds the
routed spread before the trim follows the builder's own skew, at 1.6 to 1.9 times it.

Absolute arrivals
~~~~~~~~~~~~~~~~~

Spread and mean absolute arrival of each branch (ns; ``cap``, ``cic``, ``lane`` and ``slice`` behind their root
gates, ``free`` behind none), before the trim:

======================== ========================================================= =========================================================
build                    slow                                                      fast
======================== ========================================================= =========================================================
std 2.1                  96 ps: cap 2.135 cic 2.142 free 2.112 lane 2.128 slice    83 ps: cap 0.906 cic 0.908 free 0.889 lane 0.923 slice
                         2.131                                                     0.901
std 3.0                  99 ps: cap 1.994 cic 2.011 free 2.016 lane 2.008 slice    100 ps: cap 0.870 cic 0.882 free 0.862 lane 0.897 slice
                         2.044                                                     0.854
std 3.0, density 0.615   108 ps: cap 1.948 cic 1.960 free 1.916 lane 1.961 slice   76 ps: cap 0.818 cic 0.834 free 0.803 lane 0.819 slice
                         1.932                                                     0.806
std 3.0, trees not kept  140 ps: cap 1.977 cic 1.942 free 1.933 lane 1.960 slice   100 ps: cap 0.854 cic 0.834 free 0.817 lane 0.873 slice
                         1.966                                                     0.817
deep 2.1                 87 ps: cap 1.869 cic 1.863 free 1.878 lane 1.883 slice    78 ps: cap 0.770 cic 0.795 free 0.776 lane 0.786 slice
                         1.864                                                     0.755
deep 3.0                 149 ps: cap 1.956 cic 1.977 free 2.025 lane 2.007 slice   92 ps: cap 0.808 cic 0.816 free 0.856 lane 0.834 slice
                         1.998                                                     0.842
deep 3.0, density 0.615  171 ps: cap 1.838 cic 1.825 free 1.805 lane 1.823 slice   122 ps: cap 0.764 cic 0.777 free 0.735 lane 0.757 slice
                         1.865                                                     0.757
======================== ========================================================= =========================================================

On 2.1 the branch means lay within 20 ps of each other at the slow corner; on the 3.0 builds they lie 44 to 69 ps
apart, and which branch is late changes from build to build (the free branch on the released deep core, the slice
and capture branches on others).

The late register, stage by stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The latest register of the released deep core before the trim, ``u_ctrl.lane_busy_cycles[24]`` (free branch),
wire / cell delay at slow / fast in ps, input slew at slow, fanout, routed length, load at slow:

=========================== ========= ============= =============== ===== === ========= ========
cell                        size      place (um)    wire / cell     slew  fo  length    load
=========================== ========= ============= =============== ===== === ========= ========
clk_entry                   buf_8     1182, 1571    15/7, 218/74    44    2   1,424 um  208 fF
clkbuf_leaf_0_clk_root      buf_8     736, 739      28/22, 229/83   183   2   618 um    101 fF
clkbuf_leaf_2_clk_root      buf_16    842, 920      15/13, 171/61   105   2   1,132 um  159 fF
clkbuf_leaf_3_clk_root      buf_16    1275, 610     39/32, 192/73   110   2   2,142 um  248 fF
clkbuf_1_0__f_clk_root      buf_8     955, 1366     53/41, 200/84   153   3   216 um    69 fF
clkbuf_2_1__f_clk_root      buf_16    1033, 1363    8/8, 133/54     77    3   140 um    39 fF
clkbuf_leaf_12_clk_root     buf_8     1077, 1378    4/4, 103/44     38    1   14 um     7 fF
u_gate_lane_busy_cycles     slgcp_1   1072, 1366    1/1, 180/78     28    1   22 um     12 fF
clkbuf_0__00422_            buf_8     1057, 1366    1/1, 161/62     94    4   169 um    49 fF
clkbuf_2_3__f__00422_       buf_4     1085, 1435    5/5, 161/66     59    3   89 um     18 fF
clkbuf_leaf_10__00422_      buf_2     1106, 1416    2/2, 144/58     54    3   41 um     15 fF
=========================== ========= ============= =============== ===== === ========= ========

Its registers sit 200 um from the clock pin, but their clock runs south-west to (736, 739), back north-east to
(842, 920), south-east to (1275, 610) on a 2,142 um net and north again to (955, 1366). The tree builder moves every
clock gate to a place of its own: the root gates, which global placement leaves in the strip under the clock pin
(around x 1,004 to 1,118, y 1,414 to 1,497), went to (437, 707) for the CIC gate, (458, 835) for the lane gate and
(1,790, 106) for the slice gate on this build, and to (759, 1,043), (784, 1,111) and (1,633, 113) on 2.1. The
trunk then threads through them, and the free branch hangs at its far end. On 2.1 the CIC gate hung on the entry
net itself.

Legalization after the builder moved no clock cell (detailed placement: total displacement 0.0 um on 2.1 and 3.0,
both cores); of 2,828 clock cells of the deep core, 11 moved by 5 um on average and 12 um at most, all in the repair
after the tree, and none later. Cutting the kept trees after the clock tree would have nothing to give back.

Builder's estimates against the routed tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each register's routed arrival less its arrival on the placed tree (``4_cts.odb``, the builder's wire estimates),
slow corner:

====================================== ============= ============================
deep core                              mean          range over the registers
====================================== ============= ============================
2.1                                    +96.5 ps      75.7 to 124.6 ps (49 ps)
3.0                                    +94.0 ps      62.3 to 153.0 ps (91 ps)
3.0, routed at nominal capacitance     +35.1 ps      12.7 to 78.5 ps (66 ps)
3.0, global routes instead of the      +103.7 ps     72.7 to 143.6 ps (71 ps)
placement's estimates
====================================== ============= ============================

The slow corner's 12% of extra capacitance accounts for 25 ps of the 91; the rest is the routed wire against the
estimate, stage by stage. Per level of the 3.0 deep tree the routed-minus-estimated delay of a stage (cell and the
wire into it) has a standard deviation of 3 to 8 ps at levels 4 to 9, where few cells carry hundreds of registers,
and 2 to 3 ps at the leaves; a register's sum over its 10 or 11 stages has a standard deviation of 11 ps (2.1:
9 ps). Nets over 700 um read 10 ps more wire delay routed than estimated and their drivers 7 ps less cell delay,
each with a spread of 6 to 7 ps. Global routes predict the routed tree no better than the placement does.

Flow's timing against sign-off's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the 3.0 final layouts at the slow corner: the flow's timer (the layout tool's) and sign-off's (OpenROAD) each read the
flow's parasitics and sign-off's. Arrivals less the flow's own (its timer, its extraction), mean and range by branch:

============ ===== ============================ ============================ ============================
core/branch  regs  flow's timer, sign-off's     sign-off's timer, flow's     sign-off's timer and
                   parasitics                   parasitics                   parasitics
============ ===== ============================ ============================ ============================
deep cap     1510  -23.7 (-44.5 to -16.1) ps    +0.5 (+0.2 to +0.8) ps       -23.2 (-44.0 to -15.4) ps
deep cic     2362  -16.6 (-23.4 to -10.9) ps    +0.5 (0.0 to +1.0) ps        -16.1 (-22.9 to -10.8) ps
deep free    465   -21.7 (-28.7 to -16.3) ps    -0.2 (-0.4 to 0.0) ps        -21.9 (-29.1 to -16.5) ps
deep lane    1355  -18.6 (-27.1 to -14.9) ps    0.0 (-0.3 to +0.3) ps        -18.5 (-27.2 to -14.7) ps
deep slice   141   -22.0 (-23.6 to -17.1) ps    -0.1 (-0.2 to 0.0) ps        -22.0 (-23.6 to -17.1) ps
std cap      1403  -9.2 (-15.5 to -6.2) ps      +0.2 (0.0 to +0.4) ps        -8.9 (-15.4 to -5.8) ps
std cic      2350  -13.4 (-20.4 to -8.8) ps     -0.3 (-0.7 to -0.2) ps       -13.7 (-20.8 to -9.0) ps
std free     463   -8.7 (-13.3 to -5.3) ps      +0.5 (+0.1 to +0.7) ps       -8.2 (-13.2 to -4.8) ps
std lane     1349  -9.5 (-18.3 to -3.3) ps      0.0 (-0.4 to +0.3) ps        -9.5 (-18.3 to -3.2) ps
std slice    141   -19.1 (-20.7 to -16.7) ps    +0.4 (+0.4 to +0.5) ps       -18.7 (-20.2 to -16.2) ps
============ ===== ============================ ============================ ============================

The two timers agree within 1 ps on the same parasitics; the two extractions do not. Sign-off extracts with
OpenROAD's ``extract_parasitics`` and the same rules and via resistances as the flow, which extracted with the layout
tool's own (``tools/README.rst``).
On long clock nets the two differ by up to 14% of the capacitance (``clknet_2_2_0__00428_``, 1,658 um: 205 fF with
16 fF of coupling in the flow's file, 177 fF with 0.4 fF of coupling in sign-off's), and a register's arrival by
up to 44 ps, unevenly by branch, so the trim balanced a tree that sign-off reads differently. Sign-off's own
register latencies (``timing/func/CORNER/sta.tsv``) sit a further 90.8 to 96.5 ps below the arrivals that its
timer gives on its parasitics, which makes its spread 5 to 6 ps narrower (deep 114.2 against 120.0 ps, standard
92.5 against 97.2 ps); we did not read how it computes them.

The trim's last figure against what was written: in 3.0 the trim ended at 87.4 ps (standard) and 109.4 ps (deep) and
the final layouts read 96.9 and 115.8 ps on the flow's own extraction, since the trim's moves were legalized and
routed after it measured them.

Cause
~~~~~

Deep core: the tree builder balances the clock tree on wire estimates, and with register slews of up to 94 ps and
10 to 11 levels the routed tree misses those estimates by 3 to 8 ps a stage, so the routed registers spread 50 to
90 ps more than the builder's own 64 to 91 ps, by an amount that moves with the placement (106 to 171 ps over six
3.0 builds). On the released build the builder had also moved the CIC and lane root gates 900 um west of the clock
pin, so the free branch hung behind three long top nets and read 69 ps later than the capture branch. The trim
then balanced the flow's extraction, which reads the branches 11 to 44 ps apart from sign-off's, and its last moves
were routed after it measured them. The kept trees are not the cause.

Standard core: the same noise gave it 99 ps before the trim (2.1: 96 ps); its loss at sign-off came from the trim
aiming at the flow's extraction (branches 3 to 21 ps apart from sign-off's) and from its moves being routed after
its last measure (87.4 ps measured, 96.9 ps written).

Fix
---

Four changes, each where the trace points:

#. Extraction of routed layouts with OpenROAD's extractor (``tools/flow.mk``: ``EXTRACTOR``), the one that sign-off
   runs, for the routed stage and the final layout. The flow's timer then reads sign-off's figures within 1 ps.
#. A slew aim of 60 ps at the registers for the tree builder (``-max_slew 0.06`` in ``flow/route.mk``; the
   libraries' pace gave 94 ps). Sharper edges make each stage's delay depend less on the load that routing gives
   it: the builder's skew fell from 79 and 91 ps to 59 ps on the two deep placements, and the routed spread
   before the trim from 149 and 171 ps to 91 and 131 ps (trial builds ``s1`` and ``s2``, the layout tool's extraction).
#. A trim that moves whole branches and does not stop at a plateau (``flow/clock_trim.tcl``): a first round over
   the buffers and inverters with at least 64 registers below, from the top down, kept where the variance of the
   arrivals summed over the corners falls; then the leaf round as before, which now also keeps a move that leaves
   the score where it was but takes registers off the ends of the corners that bind, and, once no move is left,
   tries every move again for as long as such a round keeps one. Both rounds run in every trimming pass.
#. The routed stage in passes (``tools/eco_passes.sh``): trim, hold repair at its margin, legalization, routing of
   the changed nets, antenna cure, extraction; a pass whose trim moved nothing ends it, and the third and last
   pass only measures, so the stage writes the layout that the trim measured last. ``flow/check_trim.tcl`` stops
   the flow where the written layout's spread differs from the trim's last figure by more than 3 ps at any corner.

The trim's measure now sits in ``flow/clock_walk.tcl``, which the trim and the check share. The trim still uses only
buffers and inverters of the tree and changes only their size, so the clock walkers (trim, branch table, clock
report, free-branch script) follow every cell it touches.

Trim variants on the same routed layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Spread at the slow corner after the trim, OpenROAD's extraction, on routed layouts of earlier builds, each variant
in a session of its own on the routed database (the trim alone, without the rest of the routed stage):

==================================== ================== ================== ================== ==================
trim                                 deep 3.0 (150.4)   deep, 0.615        std 3.0, trees     std, builder on
                                                        (162.1)            not kept (129.9)   slow wires (131.5)
==================================== ================== ================== ================== ==================
3.0 trim                             114.3              --                 --                 --
register moves to a neighbouring     113.1              --                 --                 --
leaf within 40 or 100 um
ends counted (leaf round)            86.7               118.6              89.6               114.4
ends counted, 128 leaves a side,     --                 121.6              --                 108.5
3,000 trials
bulk round from 64 registers, then   77.9               120.7              --                 105.1
ends counted (kept)
bulk round from 16 registers         --                 106.7 (975 s)      --                 107.5
==================================== ================== ================== ================== ==================

The retry of earlier moves came last: on the density-0.63 deep build's layout after its first pass (124.8 ps), the
trim ended at 109.7 ps without bulk round or retry, 103.2 ps with the bulk round, 97.0 ps retrying after every move
(1,500 trials, 814 s) and 96.0 ps retrying once no move was left (kept).

Register moves were tried and dropped: a load more or less moves a leaf by 5 to 10 ps, so a move pays only from a
late leaf to an early one, and the late registers' neighbours within reach under the same gate were late too (one
move kept in 379 trials, none at 100 um).

Attempts not kept
~~~~~~~~~~~~~~~~~

* Clock gates held (``FIRM``) where placement left them, so that the builder keeps the root gates under the clock
  pin: builder's skew 66.4 ps on the deep core, but 135.5 ps (deep) and 170.0 ps (standard) before the trim.
* The builder's wire estimates at the slow corner's capacitance (the kit's rules scaled by 1.12 for the builder
  only): 106.4 ps (deep) and 138.7 ps (standard) before the trim, one build each, inside the noise.
* Other builder settings on the 3.0 deep placement, builder's skew against 79.3 ps: ``-max_skew 0.02`` 79.3,
  ``-no_timing`` 100.2, ``-no_timing`` with held gates 94.7, ``-latency_as_skew`` 82.3,
  ``-sink_clustering_max_diameter 60`` 65.3 (latency 2.0 ns), ``-load_ratio 0.4`` 70.7, ``-max_slew 0.06``
  59.0 (kept), 0.05 65.2, 0.07 82.4, 0.08 67.5 on the density-0.615 placement.

The routed stage on the release builds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Record run (``make clean``, ``make -j2 signoff SIGNOFF_FLAGS=--record``), the flow's spreads at the slow / typical /
fast corner in ps (OpenROAD's extraction), from ``build/CORE/eco/passes.log``:

=========================== ========================== ==========================
pass                        standard                   deep
=========================== ========================== ==========================
1: before the trim          90.4 / 72.2 / 71.8         88.5 / 63.0 / 53.3
1: trim's last              65.5 / 63.7 / 61.9         66.4 / 57.8 / 48.8
2: before the trim          81.8 / 68.9 / 65.5         75.4 / 54.5 / 48.1
2: trim's last              68.0 / 61.5 / 59.7         59.6 / 50.3 / 46.6
3: measure only             80.4 / 65.8 / 60.3         63.6 / 58.5 / 56.2
written layout (check)      80.4 / 65.8 / 60.3         63.6 / 58.5 / 56.2
=========================== ========================== ==========================

Routing the trim's moves moves the spread again: +16.3 and +12.4 ps on the standard core, +9.0 and +4.0 ps on the
deep core (slow corner). The reroute of a resized cell's nets changes their wires by up to 11 fF (154 of 2,990
clock nets by more than 0.5 fF on the density-0.63 deep build). The check holds the written layout to the last
measure; it does not hold it to the second pass's trim, and the difference is what the trim's moves lose to
routing.

Sign-off against the flow on the 3.1 record layouts: clock skew 0.0771 ns (flow 80.4 ps) and 0.0603 ns (63.6 ps),
port skew 0.0404 and 0.0299 ns. The branch means before the trim lay within 14 and 15 ps of each other at the slow
corner (``make clock-trace``: standard cap 2.149, cic 2.149, free 2.146, lane 2.159, slice 2.145 ns; deep 1.829,
1.834, 1.819, 1.828, 1.820 ns), against 44 to 69 ps on the 3.0 builds.

Robustness
----------

Each core built three more times beside the record run, each from synthesis in its own clone with one input
changed, at the fixed 8 threads, to the final layout; then sign-off's clock check alone (``signoff run
signoff/CORE.toml --only clocks,goals --out DIR``, whose ``goals`` then reports only the skew figures). Spreads in
ps at the slow corner, the flow's extraction; sign-off in ns:

================================  ============  ============  ============  ============  ============  ============
build                             std: before   std: after    std: sign-    deep: before  deep: after   deep: sign-
                                  the trim      (written)     off skew      the trim      (written)     off skew
================================  ============  ============  ============  ============  ============  ============
record run (density 0.62)         90.4          80.4          0.0771        88.5          63.6          0.0603
density 0.61                      116.6         86.4          0.0822        84.0          61.7          0.0591
density 0.63                      97.8          66.6          0.0635        162.1         95.9          0.0912
``ID`` changed in the RTL         stopped in    --            --            124.3         80.7          0.0778
(``0x4B46_0184``, ``_0104``)      placement
standard ``ID`` ``0x4B46_0105``   103.8         82.7          0.0791        --            --            --
================================  ============  ============  ============  ============  ============  ============

The netlist change is the kind a late fix makes: the ``ID`` constant of ``acq_ctrl`` (``IDENTITY``), a handful of
gates behind the APB read multiplexer. On the standard core it stopped the build in placement: the kept core-reset
tree's top buffer (``core_reset_buffer_4_0``), which the builder puts at the tree's driver, reached 0.502 ns of slew
at its largest size against the builder's limit of 0.5 ns. That is a miss of the 3.0 trees, listed in the README;
the standard core then got a second change of the same kind (``ID`` ``0x4B46_0105``), which built.

Every build that reached a layout read at most 0.10 ns at sign-off, but the deep build at density 0.63 read
0.0912 ns, over the 0.090 ns target. The spread before the trim did not stay within 20 ps across a core's builds:
90.4 to 116.6 ps on the standard core (26 ps) and 84.0 to 162.1 ps on the deep core (78 ps), a miss listed in the
README. The 0.63 deep build reached 95.9 ps only with the trim's retry of earlier moves and its bulk round in both
trimming passes (commit ``993d5cb``); with the first 3.1 trim (``48ecaf4``) the same layout ended at 108.4 ps and
read 0.1037 ns at sign-off, and the deep build at density 0.61 64.9 ps and 0.0613 ns. Port skew stayed at 0.030
to 0.050 ns on every build.

Also traced
-----------

Setup
~~~~~

Worst setup paths at the slow corner in the functional mode (``scripts/worst_paths.py`` on sign-off's
``timing/func/slow_1p08V_125C/setup.rpt``), and the same start and end timed on each layout by
``scripts/path_times.tcl`` with sign-off's parasitics and Liberty (clock arrivals at the launch and capture clock
pins, ns; the capture figure without the period):

=========================================== ============= ============= =============================================
path                                        2.1 / 2.2     3.0           note
=========================================== ============= ============= =============================================
std: ``u_ring.queue_head[0]`` to bank 1     +2.866        +1.345        3.0 worst; clocks 2.130/1.991 and 2.001/1.868
SRAM (address)                                                          in 2.1 and 3.0, so the loss is in the data
                                                                        path
std: ``u_lane2/weight[19]`` to              +2.014        +1.420        clocks -0.024 and +0.027 ns apart
``partial_high[32]``
std: bank 0 SRAM to ``read_data[36]``       +1.467        +1.540        2.1 worst (2.2 +1.453)
deep: ``u_lane3/weight[2]`` to              +2.230        +1.366        3.0 worst; clocks +0.007 and +0.051 ns apart
``partial_low[33]``
deep: ``m_axis_tready`` to ``u_gate_beat``  +1.968        +2.236        2.1 and 2.2 worst (a port path)
=========================================== ============= ============= =============================================

In 3.0 the clock arrivals of these paths moved by 50 ps at most; the data paths lost 0.6 to 1.5 ns. The standard
core's worst 3.0 path ends in three single-load nets of 77, 76 and 97 fF driven by ``a22oi_1``, ``o21ai_1`` and
``a21o_1`` with slews of 0.5 to 1.0 ns (``_14955_``, ``_14962_``, ``_14963_``), where 2.1's path to that SRAM took
other gates with at most 0.11 pF at 0.73 ns on one net; the deep core's lane path has 43 stages where 2.1's had 52,
after the repair had rebuilt it. Both repairs after placement and after the clock tree size for slack and area
together and leave small cells where a path meets (the 3.0 deep core's repair after the clock tree sized 1,340 cells
down), and the placement of 3.0 spreads those gates farther. We name that as the cause of the 3.0 loss without a controlled pair.

3.1: the standard core is at +1.429 ns, its worst path again an SRAM read (bank 0 to ``read_data[16]``; launch
clock 2.030 ns), so its 3.0 loss is recovered. The deep core fell to +1.071 ns: its worst path is now
``u_ctrl.state[0]`` into bank 0's SRAM, launched at 2.399 ns and captured at the SRAM's clock pin at 2.065 ns. The
trim slowed register branches to the late ones (the deep core's mean late arrival rose from 1.83 to 2.41 ns at the
slow corner between the routed layout before the trim and the final one, the standard core's from 2.15 to 2.17 ns),
while the SRAM clock pins, which hang one level up on
purpose and which the trim does not measure, stayed. That loss is the flow's and is not recovered in 3.1.

Power
~~~~~

Sign-off's workload power by class (``scripts/power_groups.py`` on sign-off's per-instance table, the same bench
window in each release; 2.2's deep core is 2.1's layout, and 2.2's standard core reads 26.18 mW as 2.1's):

=============================== ========== ========== ========== ========== ========== ==========
class                           std 2.1    std 3.0    std 3.1    deep 2.1   deep 3.0   deep 3.1
=============================== ========== ========== ========== ========== ========== ==========
flip-flops                      10.223     10.216     10.244     10.043     10.025     10.051
clock buffers and inverters     5.976      6.584      7.009      5.768      6.199      6.872
clock gates                     0.141      0.148      0.143      0.146      0.152      0.146
SRAM macros                     7.647      7.646      7.646      7.904      7.904      7.904
other logic (kept trees in it)  2.195      2.236      2.229      2.313      2.240      2.210
total (mW)                      26.183     26.829     27.271     26.174     26.520     27.181
=============================== ========== ========== ========== ========== ========== ==========

The 3.0 rise (0.65 and 0.35 mW) is the clock network's: the standard core's tree drove 4% more net capacitance
with 13% more drive strength (sum of cell sizes 10,773 against 9,570), and the deep core's tree was built of
buffers alone (1,308 ``buf_1``, 686 ``buf_2`` and no inverters, where 2.1 used 785 ``inv_1`` and 878 ``inv_2``),
each of which switches two stages. The kept trees sit in "other logic", which did not rise: their nets hold still in
the workload. In 3.1 the sharper register slews raise the clock network again by 0.43 and 0.67 mW (net capacitance
58.1 and 59.4 pF, drive sum 12,340 and 12,520).

Spare-only clock leaves (T1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/spare_leaves.py`` on the trace of each final layout: 110 leaves hold 137 of the standard core's 180
spare flops and no other flop (3.0: 103 and 139; 2.x: 110 and 144), and 131 leaves hold 177 of the deep core's 216
(3.0: 129 and 176; 2.x: 127 and 178). The script gives the 2.x counts of the 3.0 review on the 2.1 layouts.
