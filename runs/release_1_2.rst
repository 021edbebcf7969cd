Release 1.2
===========

Release 1.2 of ``acq_core`` is commit ``ac904e7`` (tag ``v1.2``). It adds ``CONFIG.TRIG_FALL``, the trigger edge
select, as a functional ECO on the routed 1.1 layout (``runs/eco_1_2.rst``): a patch to a copy of the 1.1 sources
(``eco/trig_fall.patch``) and nine cells added by ``flow/eco_trig_fall.tcl``. The 1.1 RTL, flow, bench and sign-off
configuration are unchanged, and ``make signoff`` builds release 1.1, applies the ECO and signs off the ECO layout
with ``signoff/acq_core_eco.toml``.

Record run
----------

In the working tree at ``20cb1a4`` (the parent of ``ac904e7``, which commits the record) we ran ``make clean`` and
``make signoff SIGNOFF_FLAGS=--record``. It rebuilt 1.1 from RTL, applied the ECO and ended SIGNOFF PASS with 31
checks passed and the kit's extra DRC rules on, in 26 minutes 19 seconds on eight threads, and every own check
passed. It wrote the 29 figures of ``acq_core_eco`` to ``runs/signoff.csv`` beside those of ``acq_core``.

An earlier record attempt failed ``size``, ``equiv`` and ``gatesim``: from a clean build folder nothing had built the
synthesis of the patched copy, which only the ECO's configuration reads. ``20cb1a4`` makes the sign-off target
build the netlist that its configuration names. A whole run before it, on a build folder that held that netlist,
had passed everything but ``record``, which then had no 1.2 rows.

Release run
-----------

From a fresh clone of ``ac904e7`` in a folder of its own, with an empty build folder, we ran::

  make signoff SIGNOFF_FLAGS=--release

It rebuilt release 1.1 from RTL to GDS, applied the ECO, ran sign-off as a release with the project's own checks
beside it, and ended with exit status 0 after 22 minutes 28 seconds on eight threads. The record check compared 31
figures with ``runs/signoff.csv``, nothing stands in ``signoff/pending`` or ``tb/pending``, and the ECO's final DEF is
the same byte for byte as that of the record run.

Sign-off report, shortened::

  PASS  lock         2 of 2 items passed, 1 s
  PASS  bench        16 of 16 items passed, 94 s
  PASS  slack        42 of 42 items passed, 108 s
  PASS  equiv        6 of 6 items passed, 136 s
  PASS  clocks       16 of 16 items passed, 166 s
  PASS  frozen       6 of 6 items passed, 210 s
          note: clock_tree: frozen.except allows 1 changes
  PASS  gatesim      24 of 24 items passed, 246 s
  PASS  mutants      2 of 2 items passed, 273 s
  PASS  lvs          11 of 11 items passed, 583 s
  PASS  drc          3 of 3 items passed, 590 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       8 of 8 items passed, 84 s
  PASS  record       31 of 31 items passed, 0 s
  SIGNOFF PASS acq_core_eco: 32 passed; not applicable: rebuilt, levels

Own checks::

  clock_report: PASS                     (3 corners x 2 modes)
  SCAN PASS: 8 chains, 5613 flops
  check_topmetal2: PASS
  final_utilization: PASS                (58.2% final, 53.0% at the floorplan)
  idle_power: idle is 6.0% of full load, within 15%
  idle_power: wait is 9.4% of full load, within 15%
  check_antenna: 0 markers, 275 gate shapes at half a limit or more, highest metal ratio 197.0, highest via ratio 2.4
  STALL BENCH PASS
  ASSERT BENCH PASS: 12 runs with assertions on, in 46.2 s
  check_handoff: PASS (0 faults)

The fault ``eco_select_one_sample`` (the edge select on the sample register alone) is among the eight caught: its
ECO fails ``equiv``. The hand-off views of the 1.2 layout were read back in the chip-side top
(``make handoff-readback``) within 3% of the clock period at both corners (52 figures, on the record run's build).

Release 1.1 alone
-----------------

On the same tree (``a4712c7``, the build folder of the record run) ``make signoff VARIANT=base`` signed off the 1.1
layout with ``signoff/acq_core.toml``: SIGNOFF PASS acq_core, 31 passed with the kit's extra DRC rules and its 1.1
record compared, in 25 minutes 41 seconds, with the own checks on the 1.1 sources (scan shift through 5,612 flops,
ten bench runs with assertions, idle 6.0% and wait 9.4%) all passing.

Figures
-------

=====================================  ======================  ==================  ==================
figure                                 target                  release 1.1         release 1.2
=====================================  ======================  ==================  ==================
setup slack, slow corner, func         0 at least              +1.401 ns           +1.401 ns
hold slack, fast corner, both modes    +0.050 ns at least      +0.073 ns           +0.073 ns
hold slack, fast corner, func          +0.050 ns at least      +0.087 ns           +0.087 ns
clock skew, slow corner                0.10 ns at most         0.0987 ns           0.0987 ns
port skew, slow corner                 0.06 ns at most         0.045 ns            0.045 ns
worst clock slew, typical              150 ps at most          56.2 ps             71.7 ps
workload power, typical                30 mW at most           24.67 mW            24.67 mW
idle / wait of full load               15% at most             6.0% / 9.4%         6.0% / 9.4%
static drop, VDD                       1.5% at most            0.03%               0.03%
die area                               2,869,449 um2 at most   2,869,448 um2       2,869,448 um2
cell area                              (recorded)              648,430 um2         648,575 um2
scan flops, clk chains                 within one flop         5,612; 6 x 789,     5,613; 5 x 789,
                                                               1 x 790             2 x 790
cells added, moved, nets rerouted      9, 0, 33 at most        (none)              9, 0, 33
mutants, all and control               26 of 30, 14 of 20      26, 19              26, 19
=====================================  ======================  ==================  ==================

The mutant survivors are the same five changes as in release 1.1 (3, 4, 26, 27 and 100 of the default draw), and
none is in the 1.2 logic. The ``rtl`` check rests 240 of 18,545 compare points on random cycles, as in 1.1.

Not run or not covered
----------------------

* The release run leaves out the kit's extra DRC rules, as sign-off does for a release of this size. The record run
  ran them and passed.
* The neighbouring nets that the router moved were measured, not held (``runs/eco_1_2.rst``).
* Sign-off's frozen check does not count the 18 fill cells that the ECO removed.
