Release 1.1
===========

Release 1.1 of ``acq_core`` is commit ``c023416`` (tag ``v1.1``). It adds 56 register-level clock gates
(``doc/spec/clock_gates.rst``), and its RTL is frozen at ``e5479d7``: the later RTL commit ``33d491c`` adds two
assertions only, and synthesis writes the same netlist byte for byte. The die is 2074.08 x 1383.48 um.

Record run
----------

In the working tree at ``51cd61b`` we ran ``make clean`` and ``make signoff SIGNOFF_FLAGS=--record``. The first
attempt stopped before sign-off because ``signoff/acq_core.sources.toml`` still held the supply pins of the 1.0
outline; ``scripts/power_sources.py`` wrote it again from the routed DEF, and ``make signoff
SIGNOFF_FLAGS=--record`` ran on the same build (the flow took about a minute, sign-off 19 minutes 15 seconds on
eight threads with the kit's extra DRC rules). Sign-off ended SIGNOFF PASS with 30 checks passed and wrote 29
figures to ``runs/signoff.csv``. Of the project's checks, ``make check-handoff`` failed once::

  check_handoff FAIL lib slow: scan_en: the model reads setup slack +2.652 ns, 28 ps better than our own +2.624 ns

The loads of ``scan_en`` are the test enables of the clock gates, which are clocked earlier than the registers, so
its setup arc in the slow model no longer matched our own timing within 2 ps. ``100b456`` moves the input check
arcs by their own difference as it already did for the outputs (``runs/handoff_per_check.rst``), and
``make handoff check-handoff handoff-readback`` on the same layout then passed.

Release run
-----------

From a fresh clone of ``c023416`` in a folder of its own, with an empty build folder, we ran::

  make signoff SIGNOFF_FLAGS=--release

It rebuilt the design from RTL to GDS, ran sign-off as a release with the project's own checks beside it, and
ended with exit status 0 after 15 minutes 55 seconds on eight threads. The record check compared 31 figures with
``runs/signoff.csv``. The report states ``release: true`` and no check not run, and nothing stands in
``signoff/pending`` or ``tb/pending``.

The same command on a fresh clone of ``61ca59c`` had passed in the same way (18 minutes 30 seconds). Between the
two commits ``d24496d`` changed the flow's SRAM pin move and free-branch step so that they no longer stop on trees
that they need not change (``runs/clock_gates.rst``), and both runs wrote the same final DEF byte for byte, so the
figures below are those of both.

Sign-off report, shortened::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  bench        14 of 14 items passed, 43 s
  PASS  slack        42 of 42 items passed, 58 s
  PASS  clocks       16 of 16 items passed, 102 s
  PASS  gatesim      20 of 20 items passed, 186 s
  PASS  mutants      2 of 2 items passed, 254 s
  PASS  routing      6 of 6 items passed, 255 s
  PASS  lvs          11 of 11 items passed, 450 s
  PASS  drc          3 of 3 items passed, 459 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       7 of 7 items passed, 70 s
  PASS  record       31 of 31 items passed, 0 s
  SIGNOFF PASS acq_core: 31 passed; not applicable: frozen, rebuilt, levels

Own checks::

  clock_report: PASS                     (3 corners x 2 modes)
  SCAN PASS: 8 chains, 5612 flops
  check_topmetal2: PASS
  final_utilization: 58.2% at the final layout, 53.0% at the floorplan
  idle_power: load 653.4 to 1333.9 us, standard cells 13.557 mW
  idle_power: idle is 6.0% of full load, within 15%
  idle_power: wait is 9.4% of full load, within 15%
  check_antenna: 0 markers, 275 gate shapes at half a limit or more, highest metal ratio 197.0, highest via ratio 2.4
  STALL BENCH PASS
  check_handoff: PASS (0 faults)

Figures
-------

=====================================  ======================  ==================  ==================
figure                                 target                  release 1.0         release 1.1
=====================================  ======================  ==================  ==================
setup slack, slow corner, func         0 at least              +1.356 ns           +1.401 ns
hold slack, fast corner, func, shift   +0.050 ns at least      +0.082 ns           +0.073 ns
setup slack, shift mode                0 at least              +17.339 ns          +17.878 ns
clock skew / port skew, slow corner    0.10 / 0.06 ns          0.098 / 0.054 ns    0.099 / 0.045 ns
workload power, typical corner         1.1: 30 mW at most      43.27 mW            24.67 mW
idle / wait to full load               15% at most             7.8% / 12.6%        6.0% / 9.4%
output set interval                    1,006 cycles at most    1,005.8 cycles      1,005.8 cycles
lost samples in the workload           0                       0                   0
static IR drop                         1.5% (block's share)    0.03%               0.03%
cells after synthesis                  about 32,000            33,386              29,575
cell area, final                                               665,614 um2         648,430 um2
die area                               2,930,347 um2 at most   2,930,347 um2       2,869,448 um2
DRC, LVS, router, antenna markers      none                    none                none
mutants killed, all / control          sign-off's bars         90% / 95%           86.7% / 95%
=====================================  ======================  ==================  ==================

The power goal of 30 mW is a goal of ``signoff/acq_core.toml`` for this release. The idle and wait ratios are the
idle-power script's own figures (``runs/power_baseline.rst``). The ``rtl`` check rests 240 of 18,542 compare
points on 20,000 random cycles, as on the record run.

Not run in the release run: the kit's extra DRC rules (run in the record run, clean), ``make handoff-readback``
(run on the same layout after ``100b456``, 52 figures within 3% of the period), draws 2 and 3 of the mutant check,
and the flow's own grid analysis.
