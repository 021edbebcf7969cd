First whole sign-off
====================

The first whole sign-off ran on the routed layout of ``runs/hold_margin.rst``
(hold margin 0.15 ns), with the RTL and the testbench of commit f02ae07, in
27 minutes on eight cores. Every check of the layout passed::

  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  routing      6 of 6 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed, 1608 s
  ERROR coverage     1 of 2 items passed
        error run: run test=resets,sweep_step=3,verilator+rand+reset+2,verilator+seed+7 of
        acq_core_tb does not pass: BENCH FAIL: 1 errors in test resets, first: apb_pready
        high 0.5 ns after rst_n fell, before both halves left reset
  ERROR record       0 of 1 items passed
  SIGNOFF FAIL acq_core (not signed off): 28 passed; failed: coverage, record

================================ ==================
Figure                           Sign-off
================================ ==================
setup slack (slow, func)         +1.266 ns
hold slack (fast, func)          +0.047 ns
clock skew                       0.100 ns
clock slew at registers (typ)    55 ps
port skew                        0.049 ns
power (typical, workload)        43.06 mW, of which macros 7.64 mW
static drop                      0.53 mV (0.04%)
utilization                      57.5%
wire                             1,808,885 um, 286,242 vias
router and DRC markers           0 and 0
================================ ==================

The coverage run that fails is the bench's reset test from a random start. The
same plusargs passed in the bench check of this run and failed in coverage's
own build of the bench, so the cause lies between the bench and the reset of
the APB side, not in the layout. The record check failed only because
``runs/signoff.csv`` had no row yet.

``make signoff`` from a clean copy of the working tree then rebuilt the same
layout (the DEF is identical), recorded the figures into ``runs/signoff.csv``
with ``SIGNOFF_FLAGS=--record`` and ran the project's own checks, in 38 minutes.
Coverage passed there, with a bench that had changed in the meantime, so no
row for it stays pending. The own checks all passed but one:

======================= ===============================================
Check                   Result
======================= ===============================================
clock report            pass, six modes and corners
scan shift              pass, 8 chains, 5,596 flops
TopMetal2               pass, nothing drawn on it
utilization             pass, 57.5%
idle power, flushed     pass, 2.104 of 26.335 mW (8.0%)
idle power, beat waits  fail, 8.862 of 26.335 mW (33.7%)
======================= ===============================================

With a beat waiting on ``m_axis_tready`` the capture clock toggles in every
cycle of the 8,000-cycle window (16,005 edges in the dump), although the FIFO
stops at 497 words, the ring holds two queued blocks and the compressor and
packer stop changing state 10 us into the window. ``cap_busy`` in
``rtl/acq_out.sv`` counts the ring's queue and the compressor and packer as busy
while they wait for FIFO room, so the capture gate never closes. The RTL must
count them only while they can advance; the term for a FIFO that is not empty
while the slice has room already wakes the gate once ``m_axis_tready`` returns.
This stands in ``signoff/pending`` under ``idle_power``.

An earlier whole run on the previous RTL found the layout checks, DRC and LVS
clean as well, and failed on a bench that did not build yet and on the RTL
check, since that layout predated the change to the register handshake.

Not run here: the project's own checks, which ``make signoff`` runs after
sign-off (``doc/spec/floorplan.rst``, Checks).
