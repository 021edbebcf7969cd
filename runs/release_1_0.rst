Release 1.0
===========

Release 1.0 of ``acq_core`` is commit ``a5101c0`` (RTL frozen at ``c42bf7a``). From that commit, with a clean
working tree, we ran::

  make clean
  make signoff SIGNOFF_FLAGS=--release

``make signoff`` without ``--record`` rebuilt the design from the RTL to GDS in an empty build folder, ran the
sign-off tool with ``--release`` and the project's own checks beside it, and ended with exit status 0 after 14
minutes 24 seconds on eight threads. The record check compared the run's 31 main figures with ``runs/signoff.csv``
(written by the run of ``runs/signoff_final.rst``), and the tool's report states ``release: true`` and an empty
list of checks not run. Nothing stands in ``signoff/pending`` or ``tb/pending``.

Sign-off report, shortened::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        14 of 14 items passed, 30 s
  PASS  slack        42 of 42 items passed, 56 s
  PASS  coverage     3 of 3 items passed, 69 s
  PASS  clocks       16 of 16 items passed, 92 s
  PASS  gatesim      20 of 20 items passed, 185 s
  PASS  mutants      2 of 2 items passed, 224 s
  PASS  power        4 of 4 items passed, 239 s
  PASS  routing      6 of 6 items passed, 246 s
  PASS  ir           2 of 2 items passed, 306 s
  PASS  lvs          11 of 11 items passed, 384 s
  PASS  drc          3 of 3 items passed, 385 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  rtl          7 of 7 items passed, 422 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       4 of 4 items passed, 20 s
  PASS  record       31 of 31 items passed, 0 s
  SIGNOFF PASS acq_core: 31 passed; not applicable: frozen, rebuilt, levels

Own checks::

  clock_report: PASS                     (3 corners x 2 modes)
  SCAN PASS: 8 chains, 5596 flops
  check_topmetal2: PASS
  final_utilization: 57.6% at the final layout, 52.9% at the floorplan
  idle_power: idle is 7.8% of full load, within 15%
  idle_power: wait is 12.6% of full load, within 15%
  check_antenna: 0 markers, 312 gate shapes at half a limit or more, highest metal ratio 199.9, highest via ratio 1.3
  STALL BENCH PASS
  check_handoff lef: antenna areas match the layout; 80 of 80 inputs carry diode area (81 diodes on port nets)
  check_handoff: PASS (0 faults)

Main figures:

=====================================  ======================  ==================
figure                                 specification           release run
=====================================  ======================  ==================
setup slack, slow corner, func         0 at least              +1.356 ns
hold slack, fast corner, func, shift   0 at least              +0.082 ns
setup slack, shift mode                0 at least              +17.339 ns
clock skew / port skew, slow corner                            0.098 / 0.054 ns
output set interval                    1,006 cycles at most    1,005.8 cycles
lost samples in the workload           0                       0
workload power, typical                                        43.27 mW
static drop                            1.5% for the block      0.03%
die area                               2,930,347 um2 at most   2,930,347 um2
cells after synthesis                  about 32,000            33,386
cell area                                                      665,614 um2
=====================================  ======================  ==================

Every figure equals the one of ``runs/signoff_final.rst``, because the flow repeats exactly with the thread
count pinned. The DRC of a release leaves out the kit's extra rules, which the recorded run included and passed.
The release run does not count the stall benches as an extra bench of the mutant check, and no run does
(``doc/verification.rst``). The hand-off views are written and checked inside the run; their read-back in a chip
top is the separate run of ``runs/handoff_readback.rst`` on the same layout.
