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

Free registers against the gated branches
-----------------------------------------

After the shallower tree, the skew left at the slow corner was between
branches. Inside each branch the registers spread by 34 to 55 ps, but the free
``clk`` registers (control, synchronizers, counters and the port registers of
``u_ctrl``) arrived about 75 ps before the gated branches, and the earliest of
them, ``u_rst_core.stages[0]``, set both the clock skew and the port skew.

Cause
~~~~~

All 461 free registers hang below one buffer, ``clkbuf_2_0_0_clk``, and the
way there is long. From ``clkbuf_leaf_0_clk`` in the middle of the die, which
also feeds the CIC, lane and capture gates, the trunk runs south-east to
``clkbuf_1_0__f_clk`` at (1488, 404) um and back north to
``clkbuf_2_0_0_clk`` at (1107, 888) um, then on to the top of the centre strip,
close to the clock pin. The builder uses this wire to make up for the delay of
the root gates. We timed the tree of ``build/clk`` three ways at the slow
corner (late arrivals with the 5% derate):

======================================= ============= ============ ===============
Arrival (ns)                            placement     global       routed and
                                        estimate      routes       extracted
======================================= ============= ============ ===============
free registers, mean                    1.565         1.365        1.435
gated branches, means                   1.568-1.570   1.410-1.459  1.482-1.528
``clkbuf_2_0_0_clk/X``                  0.945         0.758        0.818
``u_gate_cic.u_cell/GCLK``              0.734         0.618        0.670
======================================= ============= ============ ===============

On the estimate that the builder balances, the free registers meet the gated
branches. Routed, they lose 127 ps above ``clkbuf_2_0_0_clk``, while the CIC
gate output loses only 64 ps. Below ``clkbuf_2_0_0_clk`` the estimate and the
routed tree agree (0.620 against 0.617 ns). The upper clock nets of the free
branch are 81% on Metal4 and Metal5, so its long trunk is much faster than the
estimate says. The global routes already show the gap, so the change could be
judged there.

Fix
~~~

``flow/cts_repair.tcl`` now finds, by walking the tree from ``clk``, the last
buffer whose loads are all free registers and takes the buffers right below it
one size down. On this tree those are ``clkbuf_3_0_0_clk`` and
``clkbuf_3_1_0_clk``, from ``sg13g2_buf_8`` to ``sg13g2_buf_4``. They drive
the same wire with less current, so the delay is added as cell delay, which
the estimate and the routed layout agree on. No cell is added. The step runs
after the SRAM pins are moved and before the constraints are read again for
the repair, and it stops the flow if the tree has no such buffer.

The free registers could move by 41 to 98 ps at the slow corner before they set
either end of the clock. We tried the candidates on the global routes of
``build/clk`` in a scratch session and read the change of the free mean at the
slow and fast corners:

=============================================================== ======== ========
Change                                                          slow     fast
=============================================================== ======== ========
``sg13g2_buf_2`` ahead of ``clkbuf_2_0_0_clk``                  +117 ps  +46 ps
``sg13g2_buf_1`` ahead of it                                    +134 ps  +51 ps
``sg13g2_buf_4`` ahead of it                                    +135 ps  +56 ps
``sg13g2_dlygate4sd1_1`` ahead of it                            +247 ps  +95 ps
``clkbuf_2_0_0_clk`` one size down                              +124 ps  +65 ps
``clkbuf_3_0_0_clk`` and ``clkbuf_3_1_0_clk`` one size down     +58 ps   +22 ps
the same two sizes down                                         +98 ps   +37 ps
=============================================================== ======== ========

Every inserted cell adds more than the window allows, because a buffer here
costs over 100 ps at the slow corner. One size down on the two buffers puts
the free registers near the middle of the gated branches, so we took that.
The tree builder ignores pin latencies, so the change is made after the tree.

Results
~~~~~~~

Before is ``build/clk``; after is ``build/skew``, built from synthesis with
``make FLOW=build/skew NUM_CORES=4 final``. Both were read by ``signoff run
signoff/acq_core.toml -D flow=DIR --only clocks,slack,electrical``, and the
branch figures come from ``make FLOW=DIR NUM_CORES=4 clock-report``. The after
layout also contains the hold repair on the routed layout that now follows
detailed routing (``flow/eco_hold.tcl``, 3 cells added or resized).

================================= ================= =================
Figure                            before            after
================================= ================= =================
clock skew (sign-off)             0.134 ns          0.098 ns
port skew (sign-off)              0.093 ns          0.054 ns
port skew, functional, slow       0.072 ns          0.033 ns
insertion (sign-off mean)         1.417 ns          1.428 ns
setup, slow, func                 +1.367 ns         +1.356 ns
setup, slow, shift                +17.250 ns        +17.340 ns
hold, fast, func                  +0.035 ns         +0.082 ns
hold, fast, shift                 +0.035 ns         +0.082 ns
hold before the routed repair     +0.061 ns         +0.040 ns
hold, fast, ``trig_sample``       +0.123 ns         +0.103 ns
skew at the fast corner           0.047 ns          0.052 ns
hold buffers                      473               472
tree cells on ``clk``             1,045             1,045
================================= ================= =================

Port skew is the largest distance of a port register's clock from the mean,
and it moved from ``u_rst_core.stages[0]`` (1.324 against 1.417 ns) to
``u_pack.word[46]`` in the capture branch (1.374 against 1.428 ns). The hold
figure before the routed repair is the flow's own report after detailed
routing, at ``u_out.u_fifo.u_macro/A_DIN[55]`` in both layouts. There the
clock arrives at the same time at both ends (0.551 and 0.536 ns), and the data
path is 20 ps shorter in the new routes, so the loss is not the clock's. The
routed repair lifts it, and the worst fast hold after it is
``u_ring.u_bank1.u_sram.u_macro/A_DIN[47]``. The trigger input's capture
register ``u_ctrl.trig_sample`` is now clocked after the mean arrival that its
input budget counts from, which costs it 20 ps of hold (the flow's extraction,
fast corner).

============= =================== =================== =================== ===================
Branch        before, slow (ns)   after, slow (ns)    before, fast (ns)   after, fast (ns)
============= =================== =================== =================== ===================
``clk``       1.407-1.448 (41)    1.477-1.512 (35)    0.620-0.637 (17)    0.644-0.661 (17)
``cic_clk``   1.500-1.546 (46)    1.508-1.555 (47)    0.640-0.661 (21)    0.646-0.668 (22)
``lane_clk``  1.467-1.515 (48)    1.474-1.522 (48)    0.624-0.654 (30)    0.630-0.660 (30)
``cap_clk``   1.448-1.503 (55)    1.454-1.508 (54)    0.614-0.645 (31)    0.616-0.646 (30)
``slice_clk`` 1.487-1.521 (34)    1.489-1.523 (34)    0.631-0.651 (20)    0.633-0.653 (20)
============= =================== =================== =================== ===================

Skews in ps in brackets. Late arrivals with the 5% derate, functional mode.
Shift mode reads the same.

=================================== ============== ==============
SRAM offset from capture registers  before, slow   after, slow
=================================== ============== ==============
``u_hist0.u_sram.u_macro``          -0.176 ns      -0.176 ns
``u_hist1.u_sram.u_macro``          -0.178 ns      -0.179 ns
``u_ring.u_bank0.u_sram.u_macro``   -0.172 ns      -0.172 ns
``u_ring.u_bank1.u_sram.u_macro``   -0.156 ns      -0.155 ns
``u_out.u_fifo.u_macro``            -0.161 ns      -0.160 ns
=================================== ============== ==============

At the fast corner the offsets stay at -62 to -80 ps. The flow's log of the
step and sign-off, after::

  cts_repair: clkbuf_3_0_0_clk below clkbuf_2_0_0_clk (461 free registers) from sg13g2_buf_8 to sg13g2_buf_4
  cts_repair: clkbuf_3_1_0_clk below clkbuf_2_0_0_clk (461 free registers) from sg13g2_buf_8 to sg13g2_buf_4
  PASS  electrical   19 of 19 items passed, 36 s
  PASS  slack        42 of 42 items passed, 36 s
  PASS  clocks       16 of 16 items passed, 70 s
  figures: period_ns=9.71 setup_slack_ns=1.3555 hold_slack_ns=0.081912

The clock report passes in both modes at every corner.

What is left
~~~~~~~~~~~~

The clock skew is now the spread of the gated branches themselves, from the
earliest ``cap_clk`` register (1.454 ns) to the latest one in the CIC
(1.555 ns), and the port skew is set by the same early capture registers.
Closing it further would mean balancing the gated branches against each other,
which this step does not do. The step's size is fixed from this tree. A tree
that comes out differently needs the gap read again at global routing.

Not run: detailed routing checks, DRC and LVS of the after layout, the stricter
antenna deck, and a whole sign-off.
