Clock tree and hold margin
==========================

Sign-off's clock skew on ``clk`` is the spread of the register clock arrivals
at the slow corner. It read 0.100 ns on the first whole sign-off and 0.207 ns on
the sign-off of the frozen RTL, and port skew went from 0.049 to 0.111 ns. The
flow had not changed between the two, so we read the built trees of both.

Why the skew doubled
--------------------

We rebuilt the first layout from commit ``61c2558`` in its own build folder.
Sign-off's clock, slack and electrical checks read the same figures as the
record (skew 0.100 ns, hold +0.047 ns), so both layouts are compared as built.

Both trees have the same shape. The tree builder moves the four root gates from
the guide under the clock pin to the middle of their branches (``u_gate_cic``
to (455, 692) um, ``u_gate_cap`` to (1268, 571) um, ``u_gate_slice`` to
(1838, 295) um) and reaches them with a chain of inverters that runs 760 um
south from the pin to the centre of the die and then splits. With
``-distance_between_buffers 150`` every 150 um of that way is a level, so the
gates sit 12 to 16 levels deep and the registers 20 to 26 levels deep, at
about 2.1 ns of insertion. Some of the balancing is done with ``sg13g2_inv_1``
cells driving up to 144 um of wire. The builder's own log of the signed-off
tree::

  [WARNING CTS-0912] The tree of clk has a skew of 228.3 ps, and routing may add 74.0 ps. That passes -max_skew.
  [INFO CTS-0102]  Path depth 20 - 26
  [INFO CTS-0901]  Latency 1889.6 - 2117.9 ps, skew 228.3 ps, largest slew at a register 86.0 ps, wire 111258 um

The first layout's tree reported 214.5 ps and a depth of 18 to 25, so the
builder took both trees as equal, since both pass the 250 ps limit. On the
placement estimate both are well balanced (82 ps between the registers of the
signed-off tree). The difference comes from routing. On the signed-off tree the
spread grows to 169 ps at global routing and 207 ps after extraction, because
the arms to ``u_gate_cic`` and ``u_gate_lane`` (through the weak inverters)
came out 70 to 80 ps slower than estimated and the arm to ``u_gate_cap`` did
not. In the first layout the same errors happened to cancel. A tree of 2.1 ns
with a limit of 250 ps can land anywhere in that band after routing, so a small
change of placement was enough to double the figure.

Hold is set by the SRAM write inputs. Of the 537 hold buffers of the signed-off
layout, 193 feed ``A_DIN`` and 26 feed ``A_ADDR`` of the five SRAMs, 37 feed
the APB registers from ``pclk`` and the rest single scan and data inputs.

Fix
---

* ``flow/route.mk``: the tree builder picks its own spacing. The tree is then
  8 levels deep with 1,050 cells instead of 1,368, and the gates sit 2 levels
  below the pin (``u_gate_slice`` 4). The skew limit is 100 ps, which the builder meets (65 ps, with
  42 ps kept for routing) rather than stops at. Without a cluster diameter the
  shallower tree ended global routing with one or two Metal2 gcell edges over
  capacity in six builds, so leaf clusters are held to 60 um. The root net
  alone keeps the wide spacing rule.
* ``flow/cts_repair.tcl``: each SRAM clock pin had a leaf buffer
  (``sg13g2_buf_1``) of its own, which only delayed it to the registers'
  arrival. The buffer is removed and the pin joins the net that fed it, so the
  SRAMs are clocked one stage early: 156 to 178 ps before their capture
  registers at the slow corner and 63 to 79 ps at the fast one, inside the
  clock report's window of 300 ps before to 50 ps after. The read data gains
  that time (the bank read is the worst setup path) and the write inputs gain
  hold.

Results
-------

Before is the signed-off layout (``build/flow``); after is ``build/clk``, built
from synthesis with ``make FLOW=build/clk NUM_CORES=4 final``. Both were read
by ``signoff run signoff/acq_core.toml -D flow=DIR --only
clocks,slack,electrical``, and the branch figures come from
``scripts/clock_report.tcl`` at the slow corner in functional mode (late
arrivals, 5% derate). The after layout also contains the antenna diodes placed
before global routing (``flow/antenna_diodes.tcl``).

================================= =============== ============== ==============
Figure                            first sign-off  before         after
================================= =============== ============== ==============
clock skew (sign-off)             0.100 ns        0.207 ns       0.134 ns
port skew (sign-off)              0.049 ns        0.111 ns       0.093 ns
insertion (sign-off mean)         1.924 ns        2.106 ns       1.417 ns
setup, slow, func                 +1.266 ns       +1.209 ns      +1.367 ns
hold, fast, func                  +0.047 ns       +0.036 ns      +0.035 ns
hold, fast, shift                 +0.047 ns       +0.036 ns      +0.035 ns
tree depth (levels)               18-25           20-26          8
tree cells on clk                 1,019           1,368          1,045
hold buffers                      575             537            473
cells without fill                38,974          39,083         38,890
================================= =============== ============== ==============

The after cell count leaves out the 339 antenna diodes.

============= ================== ==================
Branch        before (ns)        after (ns)
============= ================== ==================
``clk``       2.214-2.299 (85)   1.407-1.448 (42)
``cic_clk``   2.239-2.353 (114)  1.500-1.546 (46)
``lane_clk``  2.226-2.316 (90)   1.467-1.515 (48)
``cap_clk``   2.132-2.263 (131)  1.448-1.503 (55)
``slice_clk`` 2.231-2.273 (42)   1.487-1.521 (34)
============= ================== ==================

Skews in ps in brackets.

=================================== =============== ===============
SRAM offset from capture registers  before (ns)     after (ns)
=================================== =============== ===============
``u_hist0.u_sram.u_macro``          -0.184          -0.176
``u_hist1.u_sram.u_macro``          -0.213          -0.178
``u_ring.u_bank0.u_sram.u_macro``   -0.021          -0.172
``u_ring.u_bank1.u_sram.u_macro``   -0.215          -0.156
``u_out.u_fifo.u_macro``            -0.194          -0.161
=================================== =============== ===============

Sign-off, after::

  PASS  electrical   19 of 19 items passed, 37 s
  PASS  slack        42 of 42 items passed, 37 s
  PASS  clocks       16 of 16 items passed, 72 s
  figures: period_ns=9.71 setup_slack_ns=1.3667 hold_slack_ns=0.03491

What is still open
------------------

The skew left is between branches rather than inside them. The free ``clk``
registers come out about 90 ps before the CIC (branch means 1.435 and 1.528 ns
at the slow corner), and the earliest sink is ``u_rst_core.stages[0]``. The
builder balances the gated branches against the free ones only coarsely, so
0.100 ns would need the free branch delayed by hand. A run with the default
spacing rule on every level read 0.144 ns, which is the scatter we expect
between such runs.

Fast-corner hold stays at +0.035 ns, on one pin: ``u_out.u_fifo.u_macro/A_DIN[55]``
from ``u_pack.word[55]`` (the next is +0.059 ns on ``A_DIN[58]``). The flow
read +0.061 ns on that pin after detailed routing, and the last hold repair
works on the global routes with a margin of 0.15 ns. The routed wire on these
few SRAM inputs costs about 0.1 ns more than that estimate, which is the same
loss that ``runs/hold_margin.rst`` found. The aim of +0.050 ns is not reached.

With the antenna diodes in the layout, ``make clock-report`` fails, because it
counts the diodes on the ``clk`` and ``pclk`` input nets as clock sinks (an
arrival of 0.048 ns in the ``clk`` branch). The figures above come from a copy
of the report that skips antenna cells, and with that it passes at every
corner in functional mode. The report or the diode step must leave those
diodes out before ``make signoff`` can pass.

Not run: detailed routing checks, DRC and LVS of the after layout, the shift
mode of the clock report, and a whole sign-off.
