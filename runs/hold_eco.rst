Hold repair on the routed layout
================================

The last hold repair of the flow runs behind the clock tree, on placement
estimates, with a margin of 0.15 ns (``HOLD_SLACK_MARGIN``). On the layout of
``runs/clock_tree.rst`` (``build/clk``) that left sign-off hold at the fast
corner at +0.035 ns in both modes, on a single pin::

  hold/func/fast_1p32V_m40C  0.03491 ns, u_pack.word[55] to u_out.u_fifo.u_macro/A_DIN[55]

The next pin read +0.059 ns. The routed wire into these few SRAM data inputs
costs about 0.1 ns more than the estimate, which is the loss that
``runs/hold_margin.rst`` found. A larger margin for every end would buy those
few picoseconds with hundreds of buffers, so we now repair the last misses on
the routed layout itself, timed on its extracted wires.

The ECO stage
-------------

The route stage keeps its database as ``route/routed.odb`` in the build
folder. A new stage, ``make eco``, reads it and writes the flow's
``5_route.odb``, which the final stage reads as before. Its content stamp
covers the routed database, ``flow/eco_hold.tcl``, ``flow/export.tcl``,
``flow/extract.tcl``, ``flow/report_stage.tcl`` and the constraints, so a
change to any of them redoes the ECO and the final stage and nothing else.
The stage runs these steps:

1. The routed database is written as DEF and extracted at the slow and fast
   corners by ``flow/extract.tcl``, with the kit's rules and the same
   capacitance scaling (1.12 and 0.88) as the SPEF of the final layout.
2. ``flow/eco_hold.tcl`` loads both corners, reads each SPEF with
   ``read_spef -corner`` and times the flow constraints, in which
   ``scan_en`` and ``test_mode`` are free, so both modes are covered. Nets
   that the repair splits or adds are timed on placement estimates.
3. Fill cells are removed and ``repair_timing -hold -hold_margin 0.08
   -hold_missed_only`` runs. Setup may not get worse, as hold repair
   does not trade it away by default.
4. Every cell that was there before is set ``LOCKED`` for
   ``detailed_placement``, so only new and resized cells move, and is set
   back to ``PLACED`` afterwards. The fill cells go back in.
5. The wires of every net on a new or resized cell are destroyed, then
   incremental global routing and detailed routing run, and
   ``global_connect``. The stage stops if the router's report of the whole
   layout is not empty.
6. ``flow/report_stage.tcl`` reports the result with ``STAGE=eco``.

The timer in the flow reads the extracted layout 3 to 4 ps more kindly than
sign-off (+0.020 against +0.017 ns before the ECO, +0.086 against +0.082 ns
after it). The repaired nets are also timed on estimates until they are
routed. A margin of 0.08 ns covers sign-off's 0.05 ns with about 25 ps for
both. Without ``-hold_missed_only`` the repair pads every SRAM input near the
margin as well. On the ``build/clk`` layout that took 33 buffers and 19
resized cells to reach +0.130 ns, against 2 buffers and one resized cell with
the option.

Results
-------

``build/eco`` was built from synthesis with ``make FLOW=build/eco
NUM_CORES=4 final``, from the working tree on top of ``f8db87f``. That tree
also contained the antenna diode step and the resized buffers above the free
``clk`` registers in ``flow/cts_repair.tcl``, so its tree and hold figures
differ a little from ``build/clk``. The before column for the same layout is
``build/eco-before``, which is ``route/routed.odb`` of ``build/eco`` taken
through the final stage without the ECO. All three were read by ``signoff run
signoff/acq_core.toml -D flow=DIR --only slack,clocks,electrical``, and the
ECO'd layout also by ``antenna`` and ``routing``.

============================== ============== ============== ==============
Figure                         ``build/clk``  before ECO     after ECO
============================== ============== ============== ==============
hold, fast, func               +0.035 ns      +0.017 ns      +0.082 ns
hold, fast, shift              +0.035 ns      +0.017 ns      +0.082 ns
setup, slow, func              +1.367 ns      +1.356 ns      +1.356 ns
clock skew (sign-off)          0.134 ns       0.098 ns       0.098 ns
port skew (sign-off)           0.093 ns       0.054 ns       0.054 ns
hold cells (``hold*``)         473            471            472
cell area                                     665,598 um2    665,614 um2
router violations              0              0              0
============================== ============== ============== ==============

The ECO found three ends under 0.08 ns, all on ``u_out.u_fifo.u_macro``. It
added one ``sg13g2_buf_1`` (``hold10992``) and made two cells slower: the load
buffer ``load_slew6583`` became a ``sg13g2_dlygate4sd2_1`` and the delay cell
``hold10527`` went from ``sg13g2_dlygate4sd2_1`` to ``sg13g2_dlygate4sd3_1``.
Six nets were routed again. Sign-off hold at the fast corner, worst ends:

============================================ ============ ============
Pin                                          before (ns)  after (ns)
============================================ ============ ============
``u_out.u_fifo.u_macro/A_DIN[55]``           +0.017       +0.093
``u_out.u_fifo.u_macro/A_DIN[58]``           +0.063       +0.100 or more
``u_out.u_fifo.u_macro/A_DIN[42]``           +0.068       +0.100 or more
``u_ring.u_bank1.u_sram.u_macro/A_DIN[47]``  +0.082       +0.082
============================================ ============ ============

The worst end is now an input that the ECO left alone, because the flow's
timer reads it at +0.086 ns, above the margin.

The stage took 7 s of wall time on 4 threads: about 1 s for the DEF, 2 s for
both extractions, 2 s for the repair, placement and routing, and 2 s for the
report. The whole build from synthesis took about a minute. A second
``make final`` without changes did nothing, and a change to
``flow/eco_hold.tcl`` redid only the ECO and the final stage and gave the
same layout. The stage log::

  eco before repair: setup 1.339 ns, hold 0.020 ns
  eco: 3 cells added or resized
  eco: 6 nets routed again
  eco slow setup: WNS 1.350 ns, TNS 0.000 ns, 0 failing, worst at u_ring.u_bank0.u_sram.read_data[55]$_DFF_P_/D
  eco fast hold: WNS 0.103 ns, TNS 0.000 ns, 0 failing, worst at u_ctrl.trig_sample$_DFF_PP0_/D

The stage report extracts with the platform's rules and no scaling, like the
route stage's report, so its hold figure is kinder than sign-off's.

Sign-off, after::

  PASS  antenna      1 of 1 items passed, 22 s
  PASS  electrical   19 of 19 items passed, 37 s
  PASS  slack        42 of 42 items passed, 37 s
  PASS  clocks       16 of 16 items passed, 71 s
  PASS  routing      6 of 6 items passed, 139 s
  figures: wire_length_um=1.8084e+06 period_ns=9.71 setup_slack_ns=1.3555 hold_slack_ns=0.081912

``make FLOW=build/eco NUM_CORES=4 clock-report`` passed at every corner in
both modes. At the slow corner in functional mode the SRAMs are clocked 155 to
179 ps before their capture registers.

Not run
-------

KLayout DRC and LVS of the ECO'd layout, the stricter antenna deck, the
hand-off views, equivalence (the ECO adds only buffers and resizes cells, and
equivalence runs on the placed netlist), and a whole sign-off. The check that
stops the stage on a routing report that is not empty was seen to fail on a
report with a violation and on a missing report.
