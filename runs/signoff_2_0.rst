Release 2.0 trunk: standard core from RTL, deep core's first full pass
=======================================================================

The trunk takes the 1.2 change into the RTL. The standard core ``acq_core`` is
built from RTL again on the fixed 1.1 die, and the deep core ``acq_core_deep``
goes through its first full pass. Both share the RTL freeze at ``7a55fce``
(RTL of ``1152516``).

Equivalence with release 1.2
----------------------------

``make eq-1.2`` builds release 1.2's sources as they built its layout (commit
``ac904e7`` with ``eco/trig_fall.patch`` applied) into a reference, and proves
the trunk's synthesized standard netlist equal to it: EQUIVALENT, the five SRAMs
compared at their pins, in 31 s. The checker takes no reference as its second
design, so the proof runs through that netlist, and ``make eq`` proves the same
netlist, after placement and scan, equal to the trunk's RTL. The proof rests on
the reference of each side, on the SRAMs being compared at their pins, on
registers paired freely (not one to one), and on no check of glitches on
clocks and resets. It was run on the RTL of the freeze, on the netlist of the
record build (EQUIVALENT in 16 s). Against the unpatched 1.1 sources of the
same commit, which lack ``TRIG_FALL``, the checker ends INCONCLUSIVE with a
difference (exit 2), and the target fails.

Record run
----------

``make clean`` and ``make -j2 signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` on
``761b469`` built both cores from RTL to GDS side by side and signed them off in
34 minutes::

  SIGNOFF FAIL acq_core (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, record
  SIGNOFF OPEN acq_core_deep (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The standard core failed only the mutant check, at 25 of 30 in all modules
(26 needed). The parameter work had rewritten the queue's validity test, and
the draw now hit it: survivor 29, an offset bit stuck at 1, which lets the
head of a short queue lose its ring region's protection. The other survivors
are those of 1.2. The deep core's only open item is its clock skew, 0.104 ns
(``signoff/pending``). Among the project's own checks, ``check-handoff`` failed
on both cores: the fast models read ``scan_en``'s setup 18 ps (standard) and
34 ps (deep) better than our own timing, over the 15 ps allowed for an input's
other check. Every other own check passed.

Fixes after the record run
--------------------------

* Bench: the deep ``holdoff`` run drops two blocks and then captures again
  without a reset, which catches deep survivors 18 and 103
  (``doc/verification.rst``). Survivor 29 of the standard core got a test of
  its own, described there too.
* Hand-off: ``scripts/shift_port_arcs.py`` moves every input's setup and hold
  arc at both corners to our own timing, and ``make check-handoff`` passes on
  both cores.

Neither touches the RTL, the constraints or the flow, so the layouts of the
record run stand.

Sign-off again
--------------

``make -j2 signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` on ``14956e0`` signed
off the same layouts (make rebuilt nothing) in 33 minutes, with every project
check passing on both cores::

  SIGNOFF PASS acq_core: 30 passed; not applicable: frozen, rebuilt, levels, record
  SIGNOFF OPEN acq_core_deep (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Mutants: 26 of 30 and 18 of 20 on the standard core (survivors 3, 4, 26, 27
and 95, 101), 27 of 30 and 18 of 20 on the deep core (1, 16, 20 and 91, 98).
The deep core's open goal is its clock skew, 0.104 ns against 0.10 ns. Its
record rows are written with the standard core's in ``runs/signoff.csv``.

Figures
-------

From the sign-off on ``14956e0`` and its own checks.

======================================= ================ ================
figure                                  ``acq_core``     ``acq_core_deep``
======================================= ================ ================
setup slack, slow, func                 +1.394 ns        +1.143 ns
hold slack, fast (func / shift)         +0.085 / +0.066  +0.093 / +0.093
shift setup slack, slow                 +17.2 ns         +15.8 ns
clock skew / port skew                  0.099 / 0.058 ns 0.104 / 0.054 ns
worst clock-pin slew, typical           63.3 ps          67.4 ps
workload power, typical                 24.70 mW         25.46 mW
idle / wait to full load (own script)   4.5% / 8.2%      6.6% / 10.1%
static IR drop                          0.024%           0.027%
cells after synthesis                   29,500           29,949
cell area, final                        651,123 um2      671,201 um2
die                                     2,869,448 um2    3,757,835 um2
utilization, start / final              52.9% / 58.3%    52.9% / 57.3%
scan                                    5,613 flops      5,704 flops
stricter antenna deck, highest ratio    198.6            198.5
coverage, lines / branches              99.1% / 98.2%    99.1% / 98.2%
======================================= ================ ================

Against release 1.2 the standard core lost 7 ps of setup and 7 ps of hold and
gained 13 ps of port skew, all within their targets, and its clock tree is
0.2 ns shorter (``runs/clock_tree_2_0.rst``). Power rose from 24.67 to 24.70 mW.
