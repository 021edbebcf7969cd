Clock skew of release 2.0 at both corners
=========================================

Part 1 of release 2.0 left the standard core with a clock skew of 0.0992 ns and a
port skew of 0.0579 ns against 0.10 and 0.06 ns, and the deep core open at
0.104 ns (``runs/signoff_2_0.rst``). The plan for this part: at most 0.095 ns of
clock skew and 0.055 ns of port skew at sign-off on both cores, fast hold at
least +0.050 ns in both modes and the setup margin about kept.

How it was measured
-------------------

``make clock-branches`` (``scripts/clock_branches.tcl`` and ``.py``) times the
routed layout of a core on its extracted parasitics, one corner per session,
and writes each clock sink's late rise arrival with its branch (the root gate
above it, or ``free``), its nearest register-level gate, the cell and wire
share of its insertion and whether it is on a port path. The tables below give
each branch's mean arrival less the mean of all ``clk`` registers, then the
spread inside the branch, in ps. Its spreads run 4 to 9 ps above sign-off's,
whose extraction differs; every sign-off figure here comes from
``signoff run ... --only clocks,slack,electrical``.

"Before" is the part 1 layout, rebuilt from commit ``bfdffb4`` (the part 1 flow
with the guards of this part; the same tree as the part 1 record run, spreads
equal to the tenth of a ps). "After" is the layout of commit ``15befd0``.

Where the spread comes from
---------------------------

The spread is not the same at both corners: the standard core spread its
``clk`` registers by 84 ps at the slow corner and 100 ps at the fast one; the
deep core by 113 and 95 ps. Sign-off's clock skew is the spread at the corner
where it is largest.

The branches differ in how many latch-based gates (``sg13g2_slgcp_1``) they
pass: a free register none, a register behind a free-part gate or behind a
root gate straight one, a register behind a root gate and a register-level
gate two. Tracing one register of each kind stage by stage at both corners
(standard core, ``TRACE`` of ``clock_branches.tcl``):

===========================================  ==========  ==========  ==========
stage                                        slow (ps)   fast (ps)   slow/fast
===========================================  ==========  ==========  ==========
root gate ``u_gate_lane``                    230         103         2.23
register-level gate ``u_gate_accumulate``    175         78          2.25
``sg13g2_buf_1``, loaded                     154         57          2.69
``sg13g2_buf_8``, heavily loaded             242         77          3.15
``sg13g2_buf_2``                             203         80          2.53
``sg13g2_inv_1``, lightly loaded             71          31          2.30
a Metal4/Metal5 trunk wire                   24 to 27    24 to 27    about 1
===========================================  ==========  ==========  ==========

The tree builder balances at the slow corner, where it makes up for the two
gates of the lane branch with buffers in the free branch. From slow to fast a
gate's delay shrinks by 2.2 times and those buffers' by 2.5 to 3.3, so at the
fast corner the free registers arrived 50 ps before the mean and the lane
registers up to 27 ps after it. Wire is 8 to 20% of the insertion on every
branch and differs little between them, so it is not the cause.

Attempts
--------

Each attempt was built from the floorplan or the clock tree to the routed,
extracted layout on both cores (``NUM_CORES=8``) and measured with
``make clock-branches``; spreads in ps, ours (slow / typical / fast).

=====  ==========================================================  =======================  =======================
no.    change                                                      ``acq_core``             ``acq_core_deep``
=====  ==========================================================  =======================  =======================
0      part 1 (before)                                             84 / 91 / 100            113 / 96 / 95
1      two gates on every path: the free part behind a gate of     117 / 99 / 97            134 / 76 / 57
       its own, each root gate's own registers behind a
       register-level gate (commit ``50a27ee``)
2      as 1 with a gate for each unit, and a buffer ahead of       137 / 117 / 94           global route overflow
       early gates on the global routes                                                     (1 track)
3      as 2, the buffer replaced by resizing the first level       141 / 119 / 95           global route overflow
       below each early gate, on the global routes
4      as 1 with the resizing of 3, slew past it up to 0.2 ns      128 / 90 / 87            147 / 96 / 64
5      part 1's tree, with the removal of ``rst_n`` timed in the   120 / 101 / 92           146 / 124 / 107
       constraints that synthesis also reads (see below)
6      part 1's tree and, on the routed layout, leaves and the     79 / 89 / 83             93 / 90 / 92
       cells above them sized at both corners (kept)
=====  ==========================================================  =======================  =======================

Attempt 1 gave every path the same make-up, and the corners then scaled
alike: the deep core's fast spread fell from 95 to 57 ps. But the builder
balanced the 16 to 20 extra gate trees at the slow corner worse than the part 1
tree: single register-level gates sat 40 to 60 ps from the mean and one gate
over 632 registers spread them by 93 ps. Attempts 2 to 4 trimmed the early
gates on the global routes. A buffer ahead of a gate adds about 110 ps there,
too coarse for offsets of 30 to 60 ps, and no buffer was kept. Resizing the
first level below a gate slows it whichever way the size goes (a larger cell
loads the gate more), so only early gates can be trimmed; the trims did not
carry over from the global routes to the extracted layout, and the late gates
and the wide gate trees stayed. Attempts 1 to 4 are taken out of the flow
again (``fa6653c``).

Attempt 5 showed how little it takes to move this tree: the synthesized
netlist changed by 85 cells (29,505 to 29,590) when synthesis read two more
input delays, and the tree built on it spread by 30 ps more at the slow corner.

The step kept (attempt 6)
-------------------------

``flow/clock_trim.tcl`` runs in the routed hold stage (``flow/eco_hold.tcl``),
before the hold repair, on the extracted parasitics of the slow and fast
corners. It reads the late arrival of every ``clk`` register at both corners
(``report_arrival`` per scene) and scores a layout by the largest of the two
spreads against 0.095 ns and of the port registers' distance from the mean
against 0.055 ns. Each round takes the corner with the larger spread, the leaf
cells of its eight earliest and eight latest registers and every buffer and
inverter above those leaves up to the clock pin, and tries each one size up
and down (``sg13g2_buf_`` or ``sg13g2_inv_`` 1, 2, 4, 8, 16); the first move
that lowers the score stays, and a round without one ends the step. The hold
stage then legalizes the resized cells alone and routes their nets again.

Why it does not widen the tree as part 1's trims did: part 1's leaf trim sized
every leaf towards the median at one corner and never looked at the result, so
each change also moved the siblings of the cell through their common driver
(210 ps), and ``repair_clock_tree`` judged its rounds by its own derated skew
(230 ps). This step times the whole tree at both corners after every move and
keeps only a move that lowers the worse corner, siblings included; it acts on
the extracted wires, not on estimates. Its moves (standard core: 14 in 174
trials; deep core: 20 in 185) are printed in ``build/CORE/eco/eco.log``. After
the reroute of the resized cells' nets the standard core read 79 / 83 ps
(the step foretold 82 / 83) and the deep core 93 / 92 ps (89 / 90).

Branch tables before and after
------------------------------

Offset of each branch's mean from the mean of all ``clk`` registers / spread
inside the branch, in ps. "direct" are the registers a root gate (or, for
``free``, the clock pin) drives with no register-level gate between.

``acq_core``:

.. include:: clock_skew_2_0_acq_core.txt
   :literal:

``acq_core_deep``:

.. include:: clock_skew_2_0_acq_core_deep.txt
   :literal:

The trims moved single leaves and trunk cells, so most branch means stay
within a few ps; what fell is the tail: on the standard core the fast corner's
earliest free registers and latest lane registers, on the deep core the slow
corner's late capture and slice branches (``cap``, ``slice``: 10 ps earlier)
and early CIC trees.

Reset removal in shift mode
---------------------------

The flow's constraints drop hold on ``rst_n`` and ``presetn``, as functional
mode does, so no repair saw the removal checks that shift mode times where
``test_mode`` passes the pins straight to the registers' reset pins. Timing them
in ``constraints/flow.sdc`` (attempt 5) changed the synthesized netlist, since
synthesis reads that file, and moved the whole tree. So the hold exception now
stands in ``constraints/reset_hold.sdc``, which ``flow.sdc`` and ``func.sdc``
read (the same constraints as before; synthesis wrote the same netlist), and
the routed hold repair reads ``constraints/eco.sdc``, which times both pins'
release at every register from the clocks' mean arrival, as ``shift.sdc`` does.
``flow/check_removal.tcl`` then stops the flow if removal from either pin is
under 0.05 ns at the slow or fast corner; with a limit of 0.1 ns it failed on
the part 1 layout (0.056 ns), as it should.

===================  ===========================  ===========================
removal, fast        ``acq_core``                 ``acq_core_deep``
===================  ===========================  ===========================
part 1 (own timing)  0.056 ns, ``u_rst_core``     0.097 ns, ``u_rst_apb``
                     stage 2 from ``rst_n``       stage 0 from ``presetn``
after                0.097 ns, same pin           0.097 ns, same pin
===================  ===========================  ===========================

Sign-off's hold figure is set by this check on the standard core: +0.0645 ns
before the repair, +0.0847 ns after.

Sign-off
--------

``signoff run ... --only clocks,slack,electrical`` on the layouts of
``15befd0``:

===========================  ==============  ==============  ==============  ==============
figure                       ``acq_core``    ``acq_core``    deep            deep
                             before          after           before          after
===========================  ==============  ==============  ==============  ==============
clock skew                   0.0992 ns       0.0839 ns       0.1042 ns       0.0913 ns
port skew                    0.0579 ns       0.0471 ns       0.0545 ns       0.0502 ns
hold, fast, both modes       +0.0645 ns      +0.0847 ns      +0.0927 ns      +0.0927 ns
setup, slow                  +1.394 ns       +1.394 ns       +1.143 ns       +1.143 ns
clock latency (slow mean)    1.75 ns         1.79 ns         2.11 ns         1.98 ns
worst clock slew, typical    63 ps           65 ps           67 ps           67 ps
===========================  ==============  ==============  ==============  ==============

The "before" column of the standard core is the part 1 layout timed again at
``bfdffb4``; its record run read the same skews and +0.066 ns of hold. Both
cores meet the plan's 0.095 and 0.055 ns, with 11 and 4 ps to spare on the
deep core. The record and release runs (``runs/release_2_0.rst``) repeat these
figures from a clean build.

Not run on the trials: DRC, LVS, antennas and the rest of sign-off; those ran
in the record and release runs.
