Sign-off of the frozen RTL
==========================

``make clean`` and then ``make signoff SIGNOFF_FLAGS=--record`` rebuilt the design from commit ``51fa540`` (RTL
frozen at ``c42bf7a``) to GDS, ran every check of the sign-off tool and then the project's own checks. The flow took
about 5 minutes on eight threads, sign-off 29 minutes (DRC alone 20), and the own checks 20 minutes, most of it the
power simulation. It is the first run on the capture gate of ``runs/idle_gate.rst`` and the first with the drop check
fed where the chip's TopMetal2 straps cross the block's pins (every 200 um, ``doc/integration.rst``).

Sign-off report, shortened::

  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          11 of 11 items passed
  PASS  rtl          7 of 7 items passed
          note: not a full proof: 240 of 18494 compare points rest on 20000 random cycles
          (u_lane0.partial_high[10], ...)
  PASS  drc          3 of 3 items passed, 1216 s
  PASS  goals        2 of 2 items passed
  N/A   record       28 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS acq_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks::

  clock_report: PASS                     (3 corners x 2 modes)
  SCAN PASS: 8 chains, 5596 flops
  check_topmetal2: no shape on TopMetal2, so the wide-line spacing has nothing to judge
  final_utilization: 57.5% at the final layout, 52.9% at the floorplan
  idle_power: idle is 8.4% of full load, within 15%
  idle_power: wait is 12.7% of full load, within 15%

Against the first whole sign-off (``runs/signoff_first.rst``), which ran on the RTL before the capture-gate fix:

=====================================  ==================  ==================
figure                                 first sign-off      this run
=====================================  ==================  ==================
verdict                                FAIL (coverage,     PASS
                                       record)
setup slack, slow corner, func         +1.266 ns           +1.209 ns
hold slack, fast corner, func          +0.047 ns           +0.036 ns
clock skew (sign-off)                  0.100 ns            0.207 ns
port skew                              0.049 ns            0.111 ns
clock slew at registers, typical       55 ps               54 ps
power, workload, typical               43.06 mW            42.95 mW
static drop                            0.04%, all pins     0.03%, TopMetal2
                                                           crossings
idle power, flushed                    8.0%                8.4%
idle power, beat waiting               33.7%               12.7%
cells after synthesis                  33,422              33,386
placed cells / utilization             38,833 / 57.4%      39,078 / 57.5%
router and DRC markers                 0 / 0               0 / 0
=====================================  ==================  ==================

The clock skew that sign-off reads doubled, because the tree builder now reached its 250 ps limit on ``clk``
(228 ps by its own count) where the earlier layout had come out at 100 ps. Every branch still meets the project's
150 ps limit in ``scripts/clock_report.tcl``, which reads the registers of one gated branch at a time; the widest is
``cap_clk`` with 131 ps at the slow corner. Hold at the fast corner is the thinnest margin, at 36 ps.

Not run here: the stricter antenna deck of the kit (``signoff help closing``), and the hand-off views in a chip
top. Sign-off's bench build runs without assertions, so the RTL's own assertions ran only in the simulator's
four-state runs and in scratch builds.
