Sign-off after the closure work
===============================

``make final`` rebuilt the design from synthesis to GDS at commit ``a3a9790`` (RTL frozen at ``c42bf7a``), and
``make signoff SIGNOFF_FLAGS=--record`` then ran every check of the sign-off tool with the project's own checks
beside it. It is the first whole run on
the shallower clock tree (``runs/clock_tree.rst``), the antenna diodes (``runs/antenna_protection.rst``), the hold
eco stage (``runs/hold_eco.rst``), the stall benches and the hand-off check. The flow took under a minute on eight
threads, sign-off 27 minutes (DRC alone 18), and the own checks about 20 minutes beside it.

After the release commit, ``make clean`` and ``make signoff SIGNOFF_FLAGS=--record`` ran once more at commit
``021a5b3``, whose sources equal those of release 1.0 (``a5101c0``). It ended SIGNOFF PASS (30 passed) with every
own check passing after 18 minutes 43 seconds, and wrote ``runs/signoff.csv`` again with the same figures.

Sign-off report of the first run, shortened::

  PASS  slack        42 of 42 items passed, 57 s
  PASS  clocks       16 of 16 items passed, 97 s
  PASS  gatesim      20 of 20 items passed, 183 s
  PASS  mutants      2 of 2 items passed, 254 s
  PASS  power        4 of 4 items passed, 274 s
  PASS  ir           2 of 2 items passed, 342 s
  PASS  lvs          11 of 11 items passed, 412 s
  PASS  rtl          7 of 7 items passed, 446 s
          note: not a full proof: 224 of 18494 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed, 1065 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       4 of 4 items passed, 20 s
  N/A   record       29 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS acq_core: 30 passed; not applicable: frozen, rebuilt, levels, record

Own checks::

  clock_report: PASS                     (3 corners x 2 modes)
  SCAN PASS: 8 chains, 5596 flops
  check_topmetal2: PASS
  final_utilization: 57.6% at the final layout, 52.9% at the floorplan
  idle_power: idle is 7.8% of full load, within 15%
  idle_power: wait is 12.6% of full load, within 15%
  check_antenna: 0 markers, 312 gate shapes at half a limit or more, highest metal ratio 199.9, highest via ratio 1.3
  STALL BENCH PASS
  check_handoff: PASS (0 faults)

Against the sign-off of the frozen RTL before this work (commit ``51fa540``):

=====================================  ==================  ==================
figure                                 before              this run
=====================================  ==================  ==================
verdict                                PASS (29)           PASS (30, faults
                                                           added)
setup slack, slow corner, func         +1.209 ns           +1.356 ns
hold slack, fast corner, func          +0.036 ns           +0.082 ns
hold slack, fast corner, shift         +0.036 ns           +0.082 ns
clock skew (sign-off)                  0.207 ns            0.098 ns
port skew (sign-off)                   0.111 ns            0.054 ns
mean clock arrival, slow               2.11 ns             1.43 ns
hold buffers                           537                 472
antenna diodes placed by the flow      0                   337
stricter antenna deck                  not run             0 markers (199.9)
power, workload, typical               42.95 mW            43.27 mW
static drop                            0.03%               0.03%
idle power, flushed / beat waiting     8.4% / 12.7%        7.8% / 12.6%
cells after synthesis                  33,386              33,386
cell area / utilization                662,519 um2 /       665,614 um2 /
                                       57.5%               57.6%
router, DRC, LVS, antenna markers      0                   0
=====================================  ==================  ==================

The worst hold end is now ``u_ring.u_bank1.u_sram.u_macro/A_DIN[47]`` at the fast corner, which the eco stage
reads at +0.086 ns and so leaves alone. The worst setup path is still the read of ring bank 0 into its capture
register. Both modes read the same hold, since only the periods differ.

Not run here: the hand-off views in a chip top (``make handoff-readback``, recorded in
``runs/handoff_readback.rst``), and the stall benches inside sign-off's mutant check, which cannot build them
(``doc/verification.rst``).
