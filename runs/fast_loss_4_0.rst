Fast grade: slack lost between placement and the final layout (release 4.0, part 2)
====================================================================================

On the first pass of the fast grade (layout ``f8af3f3``, ``runs/fast_first_pass_4_0.rst``) four classes lost far
more setup slack between the placed layout and the final one than the 5% placement gate allows for. We traced the
worst final path of each class at the slow corner in ``func``, on that build's databases, by timing the same cells
on the placed layout (forced with ``-through``) and splitting the difference into clock arrivals, setup, cells
that the repairs inserted or resized, cells kept as they were, and wires. The items of each path add up to its loss
within 0.5 ps. No layout was rebuilt for the trace itself.

=============================================  ==========  ==========  ==========  ==============================
worst final path of the class                  placed      final       loss        largest items
=============================================  ==========  ==========  ==========  ==============================
lane multiply, ``u_lane2/weight[11]`` to       +0.450 ns   +0.031 ns   0.418 ns    7 cells sized down +0.416,
``partial_high[32]``                                                               a rebuffered fanout +0.146
packer and arbiter, ``u_ctrl.state[0]`` to     +2.651 ns   +0.550 ns   2.101 ns    7 cells sized down +2.027
``u_pack.channel[2]``
bank 0 address, ``u_ring.queue_head[1]`` to    +1.921 ns   +0.904 ns   1.017 ns    hold cells +0.737, a rebuilt
``A_ADDR[0]``                                                                      branch +0.252, clock +0.200
stall, ``u_ring.stall`` to                     +2.615 ns   +1.334 ns   1.281 ns    wires (estimate to SPEF)
``u_ring.queue_count[2]``                                                          +0.460, sized down +0.341
=============================================  ==========  ==========  ==========  ==============================

Timed at each stage, the paths lose almost everything at the clock tree, where the netlist changes. The routed
hold passes and the trim move them by less than 30 ps.

=======================================  ==========  ==========  ============  ==========
stage                                    lane        packer      bank 0 addr.  stall
=======================================  ==========  ==========  ============  ==========
placed (ideal clocks, estimate)          +0.450      +2.651      +1.921        +2.615
after the clock tree (estimate)          -0.345      +0.361      +0.702        +1.775
routed, before the hold passes (SPEF)    +0.025      +0.577      +0.915        +1.323
final (SPEF)                             +0.031      +0.550      +0.904        +1.334
=======================================  ==========  ==========  ============  ==========

Causes
------

Repair behind the clock tree
  ``flow/cts_repair.tcl`` repairs setup once the tree exists. On the first pass it faced the ring read at
  -0.875 ns, which no sizing could reach, and in its first sizing step it changed 1,484 cells, 1,491 of them
  down by the end, removed 269 buffers and rebuilt 19 cones of logic, for -0.3% of area. Most of those cells went
  back to the sizes they had before the placement repair. They sat on paths that the repair saw with slack, and
  that slack was judged on the kit's nominal extraction rules, which ``flow/pre_cts.tcl`` reads for the tree
  builder and which stay in force for the repair. The slow SPEF scales capacitance by 1.12, so the repair's view
  was kinder by 0.06 ns (lane) to 0.74 ns (stall). This is the largest item on three of the four paths.

Clock depth below the common point
  Every register is about 1.9 ns below ``clk``, through nested gates, and the 5% derate on the part of the tree
  that launch and capture do not share costs 70 to 130 ps on these paths (lane 70 ps, packer 127 ps, bank 0 75 ps,
  stall 71 ps). The bank 0 macro's clock pin is moved one stage up on purpose (the SRAM clock offsets of
  ``doc/spec/fast_grade.rst``), which puts ``A_CLK`` 125 ps before the launching register.

Hold padding at the bank 0 address
  The hold repairs after the tree and after global routing put a buffer and a delay cell after the point where the
  short path from the pair buffer joins the long one, so the long path carries them too (+0.737 ns). The pin keeps
  0.243 ns of hold at the fast corner against the routed stage's target of 0.08 ns. The class keeps +0.9 ns, so
  this stays as it is.

Wire
  The packer and stall paths cross the die on nets of 320 to 1,283 um, and on the stall nets the SPEF is heavier
  than the placement estimate (+0.46 ns). The lane path is local (longest net 122 um) and limited by its 36 cells.

Fix
---

The repair that gave slack away is set for the fast grade alone (``ACQ_SETUP_MARGIN`` in ``flow/config.mk``): the
placement and clock-tree setup repairs keep 0.3 ns in hand, which covers the kinder wire view and the derate below
the common point, and size no cell down. The 103 MHz cores keep release 3.1's repairs. With the two-cycle read the
repair no longer meets a path that it cannot close, which removes the trigger of the first pass's downsizing as
well. The hold padding and the wire items are left as they are, since their classes keep margin. The effect is in
``runs/fast_rtl_4_0.rst``.

What was not checked
--------------------

Only setup at the slow corner in ``func`` was traced, plus hold at ``A_ADDR[0]`` and ``A_ADDR[3]`` at the fast
corner. We did not replay the repair itself, so its wire view is read from the scripts and its log. Why the SPEF is
heavier than the estimate on the stall nets and lighter on the others, and why the macro's setup at ``A_ADDR[0]``
moved by 0.28 ns, were not found.
