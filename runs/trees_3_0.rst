Reset and scan_en trees of release 3.0
=====================================

Until 2.2 no script built a tree for the two resets. Synthesis put a few buffers behind the core reset's test-mode
multiplexer, and the placed repair then cut the nets by slew into chains of ``buf_1``. The ``scan_en`` tree that the
scan stitching built (830 ``buf_4`` in four levels, in serpentine order) was split and resized the same way. We read
both on the final layouts of the 2.1 release build (``8a8d19c``, the layouts that 2.2 kept) with the new tree report,
which counts buffers and delay cells as tree levels and everything else as a load::

  tree_report: core_reset, 19 levels, 214 buffers, 1165 loads (1125 flops, 40 others), largest group 8, widest bottom group 505.5 um
  tree_report: scan_en, 13 levels, 1113 buffers, 5853 loads (5793 flops, 60 others), largest group 8, widest bottom group 1906.6 um
  tree_report: core_reset func slow, release at 1125 reset pins from 3.297 to 7.856 ns (spread 4.560 ns), recovery slack +3.255 ns

Those figures were read with the report's first version, which also passed through inverters on ``scan_en`` (the
repair's inverter pairs). The current report stops at inverters, since both resets and ``scan_en`` feed logic
through some.

Fix
---

``flow/tree_build.tcl`` collapses every buffer behind a root, cuts the loads into local groups (at most 7 for the
resets and 8 for ``scan_en``, no two loads more than 90 um apart), puts a buffer at each group's centre, groups the
buffers the same way without the distance limit, and ends with a root buffer beside the driver. The ``pclk`` tree is
rooted at ``apb_rst_n``, the AND of the two synchronized resets. Each buffer takes the smallest size from ``buf_2``
to ``buf_16`` that keeps the slew at its loads at 0.5 ns or less on the kit's extraction rules, and the tree nets
are ``dont_touch`` from then on. The trees are built after global placement and cut again after the placed setup
repair, because legalization moved the deep core's bank read registers into channels 110 um apart: built on the
global placement alone, one core-reset group ended 116.7 um wide and ``scan_en`` groups up to 274.7 um on the deep
core's final layout. Cutting them again before the placed repair made the builder's extraction rules apply to that
repair too and moved the clock tree (``runs/clock_skew_3_0.rst``), so the second cut comes after it.

Two smaller fixes came out of the first builds. The input-port diodes before global routing could not join the
``scan_en`` port net once it was ``dont_touch`` (``ODB-0373``), so ``flow/antenna_diodes.tcl`` lifts the flag while
it connects a diode. The antenna cure after detailed routing does the same for every kept net
(``runs/antenna_3_0.rst``); it added no diode to a tree net in these builds.

``make tree-report`` runs in ``make signoff`` on each final layout, and ``make test-trees`` (in CI) sees it fail on a
group moved 150 um wide, a group of eight reset loads, two foreign buffers in front of one load and a tree net
without ``dont_touch``::

  tree_report: FAIL, core_reset has a bottom group 101.5 um wide, over 100 um
  tree_report: FAIL, core_reset has a group of 8 loads, over 7
  tree_report: FAIL, core_reset has 6 levels, over 4
  tree_report: FAIL, core_reset has 1 nets without dont_touch, such as core_reset_1_0

Results
-------

Before is the 2.1 release build; after is the 3.0 record run (``runs/release_3_0.rst``). Release times count from
the clock edge that launches the synchronizer's last stage (functional mode) or, in shift mode, from the port
budget of ``rst_n`` and ``presetn``.

================================================  ===============  ===============  ===============  ===============
core reset                                        standard before  standard after   deep before      deep after
================================================  ===============  ===============  ===============  ===============
buffer levels (limit 4)                           19               4                12               4
buffers                                           214              270              194              256
loads: flops and other inputs                     1,125 and 40     1,126 and 36     1,132 and 41     1,133 and 39
largest group (limit 7)                           8                7                8                7
widest bottom group (limit 100 um)                505.5 um         89.7 um          752.2 um         86.6 um
release spread, slow / fast                       4.560 / 1.698    0.438 / 0.187    4.294 / 1.695    0.487 / 0.244
recovery slack, func slow / fast (ns)             +3.255 / +7.112  +6.430 / +8.295  +3.810 / +7.229  +6.262 / +8.153
removal slack, func slow / fast (ns)              +1.138 / +0.394  +1.821 / +0.624  +0.746 / +0.255  +1.904 / +0.690
removal slack, shift slow / fast (ns)             +1.204 / +0.430  +1.965 / +0.695  +0.957 / +0.342  +2.539 / +0.870
================================================  ===============  ===============  ===============  ===============

================================================  ===============  ===============  ===============  ===============
``pclk`` reset and ``scan_en``                    standard before  standard after   deep before      deep after
================================================  ===============  ===============  ===============  ===============
``apb_rst_n``: levels, buffers, largest group     1, 5, 8          2, 7, 7          1, 5, 8          2, 7, 7
``apb_rst_n``: widest bottom group                61.8 um          63.7 um          51.7 um          48.7 um
``apb_rst_n``: release spread, slow / fast (ns)   0.040 / 0.017    0.039 / 0.015    0.082 / 0.032    0.047 / 0.018
``apb_rst_n``: removal slack, func fast (ns)      +0.455           +0.516           +0.424           +0.515
``scan_en``: levels, buffers                      13, 1,113        5, 940           13, 1,208        5, 1,014
``scan_en``: largest group, widest bottom group   8, 1,906.6 um    8, 89.8 um       8, 1,538.3 um    8, 91.6 um
================================================  ===============  ===============  ===============  ===============

The recovery slack of functional mode gains 3.2 and 2.5 ns at the slow corner: the last register now sees the
release about 4.5 ns after the launching edge, where the chains took up to 7.9 ns. The worst removal of shift mode
is still the synchronizers' own stages, driven from the pins, which no tree changes (the flow's removal guard:
0.109 and 0.164 ns at the fast corner). Every reset net has room for one more load. Layout figures of the whole
cores (setup, hold, power, area) are in ``runs/release_3_0.rst``.

Not checked
-----------

The span limit holds the bottom groups only. An upper group joins buffers that lie up to 1.7 mm apart, since
four levels of seven cannot stay local over the die. The builder's 0.5 ns slew target is judged on placement
estimates; the routed slews are held only by sign-off's ``electrical`` check against the Liberty limits.
