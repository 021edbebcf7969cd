Register-level clock gates
==========================

Release 1.0 drew 43.27 mW in the workload, three quarters of it clock (``runs/power_baseline.rst``). Release 1.1
puts 56 register-level gates below the root gates and on the free part of ``clk`` (``doc/spec/clock_gates.rst``).
This record covers the runs that set the RTL freeze, the outline and the tree.

Trial synthesis
---------------

Cells and area after synthesis, each on the RTL of the named commit (``make synth``):

==========================================  =======  ==============  ==========================
RTL                                         cells    cells (um2)     die at 53%
==========================================  =======  ==============  ==========================
release 1.0 (``c42bf7a``)                   33,391   532,624         2095.20 x 1398.60 um
CIC and lane gates (``721dcb1``)            30,545   509,821         2079.36 x 1387.26 um
all gates, RTL freeze (``e5479d7``)         29,580   502,269         2074.08 x 1383.48 um
==========================================  =======  ==============  ==========================

The gates take the hold multiplexers out, 30,355 um2 in all, so the die shrinks by 2.1% (finding P3). The
floorplan generator stopped on each of these netlists until its frozen outline was set to the new one, which
``d85754f`` did for the freeze.

Layouts
-------

Each layout was built from synthesis to GDS (about four minutes) and read by sign-off's power, clock and slack
checks (``signoff run ... --only power,clocks,slack``). The first one still moved the root gates to the centroid
of their loads, which ``flow/place_gates.tcl`` no longer does: a gate that drives other gates is a root gate and
stays under the clock pin.

=================================  ========  ==========  ==========  ========  ========  ===========
layout                             power     clock tree  clock skew  port      setup     hold, fast
                                   (mW)      (mW)        (ns)        skew (ns) (ns)      (ns)
=================================  ========  ==========  ==========  ========  ========  ===========
release 1.0                        43.27     9.72        0.098       0.054     +1.356    +0.082
root gates moved, 100 ps limit     24.07     4.76        0.157       0.080     +1.326    +0.073
100 ps limit (``build/f2``)        23.97     4.66        0.136       0.082     +1.353    +0.073
50 ps limit (``build/fA``)         24.67     5.36        0.099       0.045     +1.401    +0.073
50 ps, clusters of 40 um           24.60     5.28        0.119       0.059     +1.358    +0.077
=================================  ========  ==========  ==========  ========  ========  ===========

Power met the 30 mW target at once. Clock skew did not. With the builder's 100 ps limit the tree kept 84 ps of
skew itself (CTS-0912) against 65 ps in release 1.0, and 136 ps after routing. The register clock arrivals at the
slow corner (``build/f2``, late with the 5% derate) spread from 1.677 to 1.818 ns, and the spread was inside the
branches as much as between them: the CIC's first integrator stage alone spread 81 ps (1.737 to 1.818 ns), the
capture branch's own registers 118 ps. The gates add a level that the builder balances against the rest only
coarsely. The means of the 60 groups lay between 1.682 and 1.797 ns::

  [WARNING CTS-0912] The tree of clk has a skew of 84.0 ps, and routing may add 47.2 ps. That passes -max_skew.
  [WARNING CTS-0927] clk reaches a clock gate or divider 1282.2 ps before its last register.

A limit of 50 ps made the builder use inverter pairs and balance more finely. The tree came out at 63.6 ps, the
latency went from 1.77 to 2.01 ns and the tree from 1,059 to 1,938 cells, but most of them sit below a gate, so the
clock power rose by only 0.7 mW. Sign-off read 0.099 ns of clock skew and 0.045 ns of port skew, inside the
targets of 0.10 and 0.06 ns, with 1 ps to spare on the first. A limit of 40 ps gave exactly the same tree, so 64 ps
is where the builder stops. Leaf clusters of 40 um made it worse. ``flow/route.mk`` now asks for 50 ps::

  [INFO CTS-0911] The tree is balanced: 120 ps are kept back for what cells, legalizing and routing may add
  [INFO CTS-0901]  Latency 1948.2 - 2011.7 ps, skew 63.6 ps, largest slew at a register 84.9 ps, wire 158725 um

Free branch on global routes
----------------------------

``flow/free_branch.tcl`` (finding P5) counts the 13 gates of ``acq_ctrl`` among the free sinks and reads the gap
on the global routes before it sizes anything. With the inverter tree the first version stopped, because it
passed only buffers, and it now passes inverters too. On every 1.1 layout the free registers were not early, so
nothing was sized::

  free_branch: global routes, free registers 1.627 ns (461), gated registers 1.655 ns (5063), gap +0.028 ns
  free_branch: global routes, free registers 1.996 ns (461), gated registers 1.999 ns (5063), gap +0.003 ns

Power after each group
----------------------

The groups went in as three steps of RTL, and each step was laid out and measured again (in worktrees of their
own, with the outline that each netlist asks for and the 50 ps tree): sign-off's power check, and the idle-power
script's three windows.

=================================  ==========  ==========  ==========  ==========  ==========  ===========
RTL                                sign-off    tree and    idle       flushed     beat        clock skew
                                   (mW)        gates (mW)  script     (ratio)     waiting     (ns)
                                                           load (mW)              (ratio)
=================================  ==========  ==========  ==========  ==========  ==========  ===========
release 1.0                        43.27       9.72        26.545      7.8%        12.6%       0.098
CIC and lane gates (30)            30.36       6.11        16.953      12.5%       19.0%       0.133
and control gates (13 more)        28.85       6.24        16.233      4.4%        11.5%       0.088
and capture and slice gates (13)   24.67       5.36        13.557      6.0%        9.4%        0.099
=================================  ==========  ==========  ==========  ==========  ==========  ===========

The first step cut the load power by a third and left the stopped windows where they were, so the window with a
beat waiting rose to 19.0% of full load, over the bar, as finding P4 foresaw. The control gates took the free part
from 458 clocked flops to 23 and brought both windows under the bar, and the gates of the capture side and the
stream's beat register took the workload to 24.67 mW. The last row is the release layout. The clock skew of each
step is that layout's own, so it scatters by a few tens of ps.

These builds also found two places where the flow stopped on trees that it did not need to change: an SRAM clock
pin behind an inverter of the 50 ps tree (both intermediate steps), and a free part whose sinks no single tree cell
fed (the second step). ``d24496d`` leaves such an SRAM pin where it is and looks for the free branch's root only
when it has to size it. The first intermediate build ran with a scratch copy of the first change, the second with
the committed one, and on the release RTL the final DEF is byte for byte the same as before.

Idle windows
------------

``make idle-power`` on ``build/f2`` (the 100 ps tree), with the script's own timer and figures (finding P4):

==========================  ===========  ===========
window                      1.0 (mW)     1.1 (mW)
==========================  ===========  ===========
load                        26.545       12.854
stopped and flushed         2.067        0.535 (4.2%)
stopped, beat waiting       3.336        0.994 (7.7%)
==========================  ===========  ===========

Both windows are far inside the 15% bar. The beat register's gate stays shut while a beat waits, and the free part
now clocks 23 flops instead of 458.

Timing of the enables
---------------------

At placement, with ideal clocks, the 60 gate enables of ``build/fA`` had at least +2.03 ns of setup at the slow
corner, the three worst being counter gates of ``acq_ctrl`` whose enables take the counter's carry::

  u_ctrl.u_gate_lost_ring.u_cell/GATE (sg13g2_slgcp_1)    9.06    7.03    2.03 (MET)
  u_ctrl.u_gate_run_cycles.u_cell/GATE (sg13g2_slgcp_1)    9.19    7.05    2.14 (MET)
  u_ctrl.u_gate_sets.u_cell/GATE (sg13g2_slgcp_1)    9.18    6.85    2.33 (MET)

A gate's clock comes earlier than its registers' by its own sub-tree, a few hundred ps, so none needed an RTL
change. After global routing with the built tree, the worst path of the slow corner ended at an enable once
(``u_ctrl.u_gate_run_cycles.u_cell/GATE``, +1.331 ns, ``build/f2``). The enable of the beat register's gate takes
``m_axis_tready`` through ``pop``, an input with 4.4 ns of the period, and is timed in sign-off's ``slack`` check
with the other port paths.

Not run in these layouts: DRC, LVS, antennas, IR drop and the bench on the netlists. The whole sign-off of the
release comes in ``runs/release_1_1.rst``.
