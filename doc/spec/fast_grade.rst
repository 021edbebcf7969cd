Fast speed grade
================

``acq_core_fast`` is the standard core run 1.25 times faster, for instruments whose modulators run at 8.192 MHz in
place of 6.5536 MHz. It delivers 128 kS/s per channel where the standard core delivers 102.4 kS/s. It is built from
the standard core's RTL. A thin top module instantiates ``acq_core`` as ``u_core`` with ``RING_DEPTH`` at 256, the
way ``acq_core_deep`` does at 512. Only the clocking differs. ``clk`` runs at 7.76 ns (128.9 MHz) in ``func``,
``pclk`` stays at 25 MHz, and ``shift`` runs both clocks at 25 MHz as before.

The other chapters hold for the fast grade with ``clk`` at 7.76 ns. This one derives what the faster clock
changes: the rates, the timing budgets and the outline.

Rates and schedule
------------------

The sequencer starts a segment for each set that the CIC delivers. The schedule has no fixed frame, and its
cycle figures follow from the strobe gap alone (:doc:`schedule`). The clock and the modulators scale by almost the
same factor, 9.71 / 7.76 = 1.2513 against 8.192 / 6.5536 = 1.25, which gives the fast grade slightly more cycles
per strobe than the standard core:

================================  =============================  =============================
point                             ``acq_core_fast``              ``acq_core``
================================  =============================  =============================
core clock                        7.76 ns, 128.87 MHz            9.71 ns, 103 MHz
modulator strobe                  8.192 MHz                      6.5536 MHz
cycles per strobe                 128.87 / 8.192 = 15.73         103 / 6.5536 = 15.716
cycles per CIC set (x 8)          125.85                         125.73
cycles per output set (x 64)      1,006.8                        1,005.9
output rate                       128 kS/s                       102.4 kS/s
================================  =============================  =============================

Strobes come 15 or 16 cycles apart and never closer than 15. A CIC set therefore arrives every 125 or 126 cycles and
not within 120 (8 x 15). That is the case the standard schedule was built for, and it holds unchanged: eight
segments per output set, 484 lane cycles per set (48.1% busy) and 508 sequencer cycles of the 1,006.8. The stall
budget is the standard one as well. At the shortest set period a long segment absorbs a stall of 39 cycles and a
short one 74 cycles, and at the average period 44.8 and 79.8 cycles. A steady stall duty of up to 49% is absorbed,
and a single stall that begins before a waiting set is taken must end within 113 - 7 = 106 cycles of that set's
arrival.

The testbench drives the strobes by cycle count at the standard core's 15.716 cycles. That is 0.1% denser than
anything the fast grade meets, and the standard cases serve the fast grade unchanged. Under ``ACQ_CORE_FAST`` the
bench instantiates ``acq_core_fast``, expects the standard ``ID`` and ring depth, and runs ``clk`` at 7.76 ns
through ``+period_ns``, which the bench scripts take from the design description's first clock. Strobes, gaps and
watchdogs count cycles. ``pclk`` (40 ns), the resets and the power window are in time, which makes the power check's
activity per nanosecond of the fast clock. The limit of 1,006 cycles per set applies to the bench's pace (the
workload run measures 1,005.8 cycles at 7.76 ns, as at 9.71 ns). A chip with 8.192 MHz modulators takes
1,006.8 cycles per set, because the sets follow the strobes.

The resets keep their minimum lengths of :doc:`control`, because both come from ``pclk``. ``rst_n`` must last
160 ns, now about 21 ``clk`` cycles. ``presetn`` must last 40 ns, and the four ``clk`` cycles in which the ``clk``
side drops its acknowledge now take 31 ns, still inside the 80 ns before ``acq_regs`` leaves reset.

Timing budgets at 7.76 ns
-------------------------

The clock uncertainty stays at 0.29 ns for setup and 50 ps for hold, and the derate at 5% early and late on cells
and nets (``constraints/common.sdc``). A one-cycle path in ``func`` therefore has 7.76 - 0.29 = 7.47 ns from
launch to capture, setup included. The crossing bounds between ``clk`` and ``pclk`` and the bound on ``rst_n`` are
one core period and tighten with it to 7.76 ns, since the constraints take the period from one variable per level
(``constraints/levels.sdc``).

Where a budget is tight, the measured figure is given beside it, at the slow corner on the final layout. The first
full pass (``runs/fast_first_pass_4_0.rst``) built the unchanged RTL at 7.76 ns. The builds of the frozen RTL, with
the changes at the end of this chapter, are recorded in ``runs/fast_rtl_4_0.rst``.

Ports
~~~~~

The port budgets keep their absolute values, because the delays outside the core are wires and other blocks'
registers, which do not scale with our clock. What is left inside the core counts from the mean clock arrival at
the registers, as sign-off counts it, and the capturing register's setup comes out of it too.

==========================================  ===============  ===============================  ==========================
ports                                       budget outside   left inside the core             ends at
==========================================  ===============  ===============================  ==========================
``mod_data``, ``mod_valid``                 3.4 ns           7.76 - 3.4 - 0.29 = 4.07 ns      the CIC's entry registers
``trig_in``                                 4.4 ns           7.76 - 4.4 - 0.29 = 3.07 ns      ``u_ctrl.trig_sample``
``m_axis_tready``                           5.3 ns           7.76 - 5.3 - 0.29 = 2.17 ns      the slice (see below)
``m_axis_tdata``, ``tvalid``, ``tlast``     5.3 ns           7.76 - 5.3 - 0.29 = 2.17 ns      from the slice's port
                                                                                              registers
``apb_*``                                   16 of 40 ns      40 - 16 - 0.29 = 23.71 ns        ``pclk`` registers
==========================================  ===============  ===============================  ==========================

The modulator and trigger inputs end at entry registers and have room, and the stream outputs leave the slice's
registers. None of them is among the thin paths of the first pass.

``m_axis_tready`` is the tight one. In the 3.1 slice it ends at the slice's registers and data select, and also at
the enable of the slice's register-level clock gate ``u_out.u_gate_beat``. A gate sits above the small tree that it drives. Its clock
pin is therefore ahead of the registers that it clocks, and the enable gets less than the 2.17 ns. On the first
pass the port's paths end as follows, counted from the clock edge that launches the port (the port itself arrives
5.3 ns after the mean clock arrival):

=====================================  ===========  ==========  =========  =======
end of ``m_axis_tready``               required     arrival     slack      cells
=====================================  ===========  ==========  =========  =======
slice data register (``D``)            8.917 ns     8.556 ns    +0.361 ns  7
gate enable (``GATE`` of slgcp_1)      8.568 ns     7.725 ns    +0.843 ns  3
=====================================  ===========  ==========  =========  =======

The gate's enable is required 0.35 ns before the slice registers' data, which is its earlier clock pin and its
setup. A path to the gate is therefore timed as a gate enable, against the time that the gate's earlier clock and
its setup leave, and not against the 2.17 ns. Both ends met 7.76 ns on the first pass, but the thin one was the
data select, with 67 endpoints behind one input buffer (+0.361 ns, and +0.065 ns on an earlier build of the same
RTL), while the gate's enable has a single endpoint.

So the fast grade keeps the port on the gate's enable and takes it off the data select (``SKID_SELECT``). The 3.1
select loads the skid word when ``pop & skid_valid`` is set. Whenever the beat gate is open, ``skid_valid`` alone
picks the same word, because ``skid_valid`` is only ever set together with ``m_axis_tvalid``: with ``pop`` low the
gate opens only for a word arriving at an empty slice, when ``skid_valid`` is low. The registers hold whenever the
gate is closed. An assertion that ``skid_valid`` implies ``m_axis_tvalid`` is the written reason, and every bench
run checks it. ``m_axis_tready`` then reaches the beat gate's enable and the two valid flags, three endpoints in
all. On the build of the frozen RTL the gate enable keeps +0.691 ns and the valid flags +1.096 ns.

SRAM models
~~~~~~~~~~~

All macro figures come from the kit's Liberty models at the slow corner (``RM_IHPSG13_1P_512x64_c2_bm_bist`` and
``RM_IHPSG13_1P_1024x64_c2_bm_bist``, 1.08 V, 125 C). The clock-to-output at ``A_DOUT`` is a table over the clock
pin's slew (8 to 595 ps) and the output load (0.8 to 64 fF), and each setup a table over the clock's slew and the
data pin's slew (8 to 595 ps each). We read each table at a point on the pessimistic side of the slews and loads that the routed layouts give the
SRAM pins (the clock tree aims at 60 ps of slew, and each ``A_DOUT`` drives one read register nearby). That is
107 ps of clock slew and 34 fF for the clock-to-output, and 29 ps of clock slew with 350 ps of data slew for the
setups. Sign-off times the real slews and loads, so the point
only sets the budgets.

====================  ==============================  ===================  =================
macro                 ``A_DOUT`` over the table       at 107 ps, 34 fF     with 5% derate
====================  ==============================  ===================  =================
512x64                6.31 to 6.73 ns                 6.53 ns              6.86 ns
1024x64               7.16 to 7.58 ns                 7.40 ns              7.77 ns
====================  ==============================  ===================  =================

The ranges run from the falling output at the smallest slew and load to the rising output at the largest. The
7.27 to 7.41 ns and 6.42 to 6.56 ns quoted in :doc:`../spec` (Memories) are the rising output at 8 ps of clock
slew only, the row of a clock edge that no tree delivers. At the point above, the 1024x64 figure is 15 ps under
the top of that row and the 512x64 figure 22 ps under it. The table's slowest point lies 0.17 ns above it in both
models.

The input setups are the same in both models to within 1 ps:

==================  ===========  =========================  =================
pin group           pins         setup over the table       at 29 ps, 350 ps
==================  ===========  =========================  =================
``A_ADDR``          9 or 10      -1.27 to -0.07 ns          -0.31 ns
``A_MEN``           1            -0.21 to 0.97 ns           0.72 ns
``A_WEN``           1            -0.22 to 0.97 ns           0.72 ns
``A_REN``           1            -0.61 to 0.65 ns           0.40 ns
``A_DIN``           64           -1.10 to -0.31 ns          -0.52 ns
``A_BM``            64           -1.10 to -0.31 ns          -0.52 ns
==================  ===========  =========================  =================

``A_MEN`` and ``A_WEN`` need the most, 0.31 to 0.97 ns in the row of an 8 ps clock edge and down to about -0.2 ns at
the slowest clock edge. ``A_CLK`` asks for a pulse width of 0.4 ns, far below the 3.88 ns half period, and the
models give no minimum period. At the fast corner the inputs need up to 0.64 ns of hold (``A_ADDR``), and ``A_DOUT``
moves 2.64 to 2.80 ns after the clock in the 1024x64 model (2.51 ns with the early derate).

SRAM reads
~~~~~~~~~~

A read launches at the SRAM's clock pin and ends at the register that takes its data. We write ``o`` for the
SRAM clock offset, the arrival at the SRAM's clock pin less the mean arrival at those capture registers, as the
clock report measures it. An SRAM clocked early has a negative ``o`` and gains read time.

======================  ===========  =================================================  ==================
macros                  read         left for the wire and the capture register         at ``o`` = 0
======================  ===========  =================================================  ==================
ring banks, 1024x64     one cycle    7.76 - 0.29 - 1.05 x 7.40 - ``o``                  -0.30 ns
ring banks, 1024x64     two cycles   2 x 7.76 - 0.29 - 1.05 x 7.40 - ``o``              7.46 ns
history, FIFO, 512x64   one cycle    7.76 - 0.29 - 1.05 x 6.53 - ``o``                  0.61 ns
======================  ===========  =================================================  ==================

A one-cycle bank read cannot close at any placement, because the derated access alone is longer than the
period less its uncertainty. The banks are therefore read in two cycles, as in the deep core (:doc:`../spec`,
Deep-memory core). A read sampled at edge ``k`` loads the bank's read register at edge ``k+2`` and at no other
edge, and the bank is not read at edge ``k+1``, where a write may go. The constraints declare that path as two
cycles for setup and one for hold, and the RTL's assertions that ``A_DOUT`` holds from ``k+1`` to ``k+2`` and that
the register loads exactly at ``k+2`` are the written reason. The bench runs with them on. Hold at the launch edge
is easily met with 2.51 ns of early access. With 7.46 ns the read registers need not sit at the pins, and the bank
select still follows them.

The history macros and the FIFO keep their one-cycle reads. Their 0.61 - ``o`` ns must cover the wire, the
capture register's setup (about 0.36 ns for ``sg13g2_sdfrbpq_1`` at the slow corner with 0.15 ns of data slew) and
that register's place in its branch, so at ``o`` = 0 only about 0.25 ns are left. Their read registers stay at
the pins with no logic in front, as the wrappers already have them.

SRAM inputs
~~~~~~~~~~~

Address, enables, data and mask launch at a register and must meet the macro's setup at the macro's clock pin,
which is ``o`` away from the registers. The path from the launching register to the pin, derated, has

  7.76 - 0.29 - setup + ``o``

which at the point above is 7.78 + ``o`` ns for ``A_ADDR``, 6.75 + ``o`` ns for ``A_MEN`` and ``A_WEN``,
7.07 + ``o`` ns for ``A_REN`` and 7.99 + ``o`` ns for ``A_DIN`` and ``A_BM``, alike for both macros. A register
beside the pins takes about 0.5 ns of it (clock-to-output of ``sg13g2_sdfrbpq_1`` and a short wire), which is how
the history macros' inputs are built. The SRAM inputs are the worst class of both 103 MHz cores today, through the
combinational select of clear, read and write address in front of the ring banks. The deep core's
``u_ctrl.state[0]`` to bank 0 has +1.071 ns in 3.1 and the standard core's ``u_ring.queue_head[0]`` to the bank 1
address had +1.345 ns in 3.0. Taking the 1.95 ns of the shorter period off those slacks would give about -0.88 and -0.61 ns at 7.76 ns. The
first pass shows less loss, because synthesis and repair at 7.76 ns build these paths faster. Its worst SRAM input
is bank 0's ``A_ADDR[0]`` at +0.904 ns, 19 cells from ``u_ring.queue_head[1]``, and every SRAM input class has
+0.9 ns or more.

Registers at the ring banks' and the FIFO's input pins (``SRAM_PIN_REGISTERS`` in the plan) would add about 420
registers, their hold padding (the history macros' pin registers lost 0.70 to 0.85 ns between placement and the
final layout to it), clock power, and a cycle to every ring and FIFO access in the RTL that all three cores share.
They were to go in only if a routed build of the other changes showed an SRAM input class under +0.15 ns at the
slow corner. None did. On the two routed builds of the frozen RTL the worst SRAM input class is bank 1's enables at
+0.784 ns (3.1 repairs) and +1.094 ns (the fast grade's repairs), and every address, data and mask class keeps
+1.2 ns or more (``runs/fast_rtl_4_0.rst``). The frozen RTL therefore has no pin registers at the ring banks or the
FIFO.

SRAM clock offsets
~~~~~~~~~~~~~~~~~~

The tree gives each SRAM clock pin a leaf buffer, and ``flow/cts_repair.tcl`` moves the pin one stage up. Each SRAM
is then clocked early, by 0.121 to 0.144 ns at the slow corner and 0.049 to 0.062 ns at the fast corner on the
first pass (``make clock-report``), as on the 103 MHz cores. The 3.1 clock report accepts an offset from 300 ps
before to 50 ps after the capture registers for every SRAM.

The fast grade holds all five SRAMs to one window: each SRAM is clocked no later than its capture registers and at
most 0.30 ns before them (``o`` from -0.30 to 0 ns), in both modes and at all three corners, on the final layout
after the trim. A later clock would help no read, since the banks read in two cycles and the history and FIFO reads
need every picosecond of an early one. It would also add to the hold that the macros ask at their inputs, which at
the slow corner is up to 1.38 ns on ``A_ADDR`` and 1.22 ns on ``A_DIN`` and ``A_BM``. The early end bounds what the
inputs give up, and at -0.30 ns the tightest input (``A_MEN``) still has 6.45 ns. The history and FIFO reads, the
thinnest paths, may take an earlier clock inside the window, which their inputs (+5.6 and +2.3 ns or more) can pay
for.

Offsets shrink at the fast corner, to about 40% of the slow corner's in 3.1, and the window contains zero, so an
offset inside it at the slow corner stays inside at the fast corner. The trim moves the registers and not the SRAM
clock pins. In 3.1 it raised the deep core's mean register arrival from 1.83 to 2.41 ns at the slow corner while
the SRAM clock pins stayed where they were (``runs/clock_tree_3_1.rst``), so the window is checked after it.

Fixed latencies
~~~~~~~~~~~~~~~

Two latencies of the architecture stay at one cycle at 7.76 ns, and no pipeline stage may be added to either.

The stall acts at the next edge after the registered arbiter flag. ``u_ring.stall`` drives ``lane_en`` in
``acq_ctrl``, which is the enable of the lane's root gate ``u_gate_lane`` and also qualifies the CIC's set take and
the ring's result take. The lanes, the sequencer and both history macros freeze at that edge because their clock
stops. The root gate sits two levels below the clock pin, so its clock pin is ahead of the flag's register by most of
the insertion. On the first pass the path from ``u_ring.stall`` to the gate's enable keeps +3.413 ns through three
cells.

The 48-bit accumulate closes in one cycle: the accumulator, a two-way select and one 48-bit add. With about 0.37 ns
of clock-to-output and 0.35 ns of setup for the accumulator's flops, about 6.75 ns are left for the add, the select
and their wires. A lane built alone met a 4.5 ns clock in synthesis (:doc:`schedule`, Implementation notes). On the first pass,
with the adder built for 7.76 ns, the 48-bit accumulate keeps +0.802 ns and the lane multiply, the deepest logic of
the core, +0.031 ns. On the build of the frozen RTL they keep +0.580 and +0.475 ns.

Power and clock targets
~~~~~~~~~~~~~~~~~~~~~~~

The workload power scales with the output rate at the same energy per output set, because the fast grade does the
same work per set in fewer nanoseconds. Power is read as for the 103 MHz cores, at the typical corner over the
workload's load window.

=============================================  ===========================  ==========================================
target                                         ``acq_core_fast``            derivation
=============================================  ===========================  ==========================================
workload power                                 at most 37.5 mW              30 mW x 128 / 102.4, the standard core's
                                                                            293 nJ per output set
3.1 standard core scaled, an estimate          about 34.1 mW                27.27 mW x 1.25
idle and waiting standard-cell power           at most 15% of full load     as for the 103 MHz cores
static drop per rail                           at most 1.5%                 half of the specification's 3%
clock skew                                     at most 0.10 ns              target 0.090 ns
port skew at the port registers                at most 0.06 ns
hold, fast corner, ``func`` and ``shift``      at least +0.050 ns
=============================================  ===========================  ==========================================

Level and names
---------------

Software sees the standard core. The fast grade reads ``ID`` = ``0x4B46_0103``, has the standard core's registers
and stream, and differs from it only in its clocking. A driver cannot tell the two grades apart and has no
need to. The clocks are ``clk`` and ``pclk``, the modes ``func`` and ``shift``, and every port and prefix is the
standard core's (:doc:`../interface`, with ``clk`` at 7.76 ns).

==================================  ============================================================================
item                                fast grade
==================================  ============================================================================
level and top module                ``acq_core_fast``, a thin top over ``acq_core`` (``u_core``, ``RING_DEPTH``
                                    256)
design description                  ``design_fast.json``, with the bench define ``ACQ_CORE_FAST``
sign-off configuration              ``signoff/acq_core_fast.toml``, over the locked limits in
                                    ``signoff/acq_core_fast.limits.toml``
build folder                        ``build/acq_core_fast``
core period                         7.76 ns in ``constraints/levels.sdc``
hand-off views                      GDS, LEF, Liberty, netlist, SPEF and SDC named ``acq_core_fast``
==================================  ============================================================================

The hand-off views carry the grade's name, so that a chip library can hold the fast grade beside the standard
core's ``acq_core`` views.

Outline
-------

The fast grade has an outline of its own, derived as for the other cores (:doc:`floorplan`, Outline). It is a 3:2
rectangle at 53% starting utilization of the synthesis of the frozen RTL at 7.76 ns (29,759 cells, 503,140 um2),
with the same core inset and rounding, and is fixed at that:

==================  =======================  ==========================
level               die                      area
==================  =======================  ==========================
``acq_core_fast``   2075.04 x 1383.48 um     2.871 mm2
``acq_core``        2074.08 x 1383.48 um     2.869 mm2
==================  =======================  ==========================

It is one site column wider than the standard die. The standard die cannot serve, since the floorplan script
accepts it only for 494,700 to 511,600 um2 of cells, and the first synthesis at 7.76 ns gave no reason to expect
the fast netlist to stay inside that. ``flow/floorplan.py`` and CI's floorplan check hold the fixed die as they
hold the other two.

The macros stand as in the standard core, the history macros in the west column and the ring banks and the FIFO in
the east column with bands A and B between them, and the pins keep their sides. ``flow/floorplan.py`` finds every
macro, guide and span by query below ``u_core``, as for the deep core. The pins take the standard core's places
from its kept pins (``flow/pins/acq_core.tcl``). Each pin keeps its edge and its share of that edge's length on the
new die, on the same tracks, and must land inside its planned span, give or take the half track that the move onto
the grid may cost. That keeps the standard core's pin order on every edge, so a chip can swap the grades with the
same top-level wiring. We first let the pin placer keep the order as ordered groups, but it reversed the west edge
and mixed the north one, so the script places the pins itself.

RTL changes for the fast grade
------------------------------

The first pass at 7.76 ns (``runs/fast_first_pass_4_0.rst``) missed only on the ring read, with 96 endpoints below
zero at -0.623 ns placed and -0.522 ns on the final layout, and its thinnest paths on the final layout were the
lane multiply (+0.031 ns), the history read (+0.304 ns) and the stream registers behind ``m_axis_tready``
(+0.361 ns). The changes below go into the one RTL of all three cores behind parameters of ``acq_core``. Their
defaults elaborate exactly the 3.1 logic, so the two 103 MHz cores synthesize to their 3.1 netlists, and only
``acq_core_fast`` sets them.

=======================  ====================================================  ==========================================
parameter                change                                                default
=======================  ====================================================  ==========================================
``TWO_CYCLE_READ``       the ring banks read in two cycles at depth 256, as    the depth's: set for ``RING_DEPTH`` 512,
                         the deep core reads at 512; the 1024x64 wrapper       which cannot read in one cycle
                         drops its pin register (``PIN_REGISTER``)
``SKID_SELECT``          ``m_axis_tready`` leaves the 64-bit data select,      off
                         which takes the skid word when ``skid_valid`` is set
=======================  ====================================================  ==========================================

Two-cycle read
  The deep core's two-cycle read moves to the standard depth unchanged: ``acq_comp`` loads a bank's read register
  only at the second edge after a read of that bank, through that bank's own clock gate, and the bank is not read
  at the edge between. The 1024x64 wrapper then passes ``A_DOUT`` straight out, as the 2048x64 one does. The
  assertions of ``acq_ring_bank`` (no read at the edge after a read, output held to the second edge) and of
  ``acq_comp`` (the register loads exactly then) hold at the standard depth too, and ``constraints/common.sdc``
  declares the multicycle path for every level whose banks read in two cycles (``constraints/levels.sdc``).

Register slice
  As in the port budget above. The port keeps the gate's enable, whose single endpoint has the margin.

Traced losses and the repair
  Between placement and the final layout the first pass lost 0.42 ns on the lane multiply's worst path, 2.10 ns on
  the packer's, 1.02 ns on bank 0's address and 1.28 ns on the stall's (``runs/fast_loss_4_0.rst``). The largest
  item on three of them was the setup repair behind the clock tree, which, facing the ring read that it could not
  close, sized 1,491 cells down on paths that it judged with slack on wires kinder than the extracted ones. The
  two-cycle read removes the path that drove it, and for the fast grade both setup repairs now keep 0.3 ns in hand
  and size no cell down (``ACQ_SETUP_MARGIN`` in ``flow/config.mk``). The other items (the derate on the clock tree
  below the common point, 70 to 130 ps; hold padding on the bank address; long wires of the packer and stall) are
  left, since their classes keep their margin. The lane multiplier's structure is unchanged: the build of the
  frozen RTL keeps it at +0.475 ns on the final layout.

Registers at the SRAM pins
  Not part of the frozen RTL (SRAM inputs, above).

With both changes every class keeps at least +0.15 ns at the slow corner on the final layout of a routed build,
apart from the three SRAM reads, and the ring read keeps +7.16 ns (``runs/fast_rtl_4_0.rst``). The RTL is frozen
with them.
