Fast grade trial: synthesis and placement at 7.76 ns (release 4.0, part 1)
==========================================================================

The fast grade ``acq_core_fast`` is the standard core's RTL under a thin top, built at 7.76 ns with the
flow of release 3.1. This record covers its first synthesis, the trial die derived from it and the placed timing
by class of path. The RTL is the 3.0 freeze (``3102a03``) plus the thin top, and no file under ``rtl/`` changed.

The placement ran at ``f8af3f3`` (``make place check-floorplan test-trees CORE=acq_core_fast``) with eight
threads. The class table is ``make classes-placed CORE=acq_core_fast``, which runs
``scripts/path_classes.tcl`` on the placed database at the slow corner with placement-estimated wires and ideal
clocks.

Synthesis and die
-----------------

=================================  ======================  ======================
figure                             ``acq_core_fast``       ``acq_core`` (3.1)
=================================  ======================  ======================
clock                              7.76 ns                 9.71 ns
cells after synthesis              29,784                  29,511
registers                          5,614                   5,614
standard-cell area                 503,699 um2             501,847 um2
die                                2075.52 x 1383.48 um    2074.08 x 1383.48 um
starting utilization               52.98%                  52.95%
spare groups                       90                      90
=================================  ======================  ======================

The cell counts are synthesis's own report (``build/acq_core_fast/synth/results.txt``); sign-off's ``size`` check
counts 29,779 cells for the fast grade and 29,506 for the standard core. Both stand about 7% under the planned
32,000. Synthesis estimated that the 7.76 ns clock is missed by 0.02 ns with its layout estimate, and its own
worst slack before any repair (ideal clocks, wires by fanout) is -1.044 ns against -1.299 ns for the standard core
at 9.71 ns, which includes the ring read in both.

Synthesis at 7.76 ns came out only 0.37% larger than at 9.71 ns, so the standard die would have taken it. We
derived the trial die as planned anyway, a 3:2 rectangle at 53% of this synthesis. It is one site column
(1.44 um) wider than the standard die. The macros stand as on the standard core, and ``scripts/check_floorplan.py``
passes with the standard plan.

All 188 signal pins take the standard core's places from ``flow/pins/acq_core.tcl``, each at its share of its
edge on the new die and on the same tracks. On every edge the order is the standard core's, and no pin moved
more than 1.44 um. We first placed them as ordered groups of the pin placer, but it reversed the west edge and
mixed the north one, so ``flow/floorplan.py`` now writes each pin's place itself.

Three flow changes
------------------

Three steps of the 3.1 flow did not serve the 7.76 ns netlist.

The reset trees reached only 30 loads of the core reset and one load of ``apb_reset``, because at 7.76 ns
synthesis had driven both resets through inverters, with buffers on the inverted side, where at 9.71 ns it used
buffers alone. The tree builder only looked through buffers, so ``make test-trees`` failed. ``flow/tree_build.tcl``
now takes the inverters and the inverted side's buffers into the reset trees, and the fast grade's trees get
1,163 and 37 loads with 254 and 7 buffers, as on the standard core. A first version that took only inverter pairs
left 459 core-reset loads behind a buffer on the inverted side, which the first full pass showed (704 loads in
the tree). ``scan_en`` has an inverter pair behind it on every core. Taking it into the tree moved the deep core's
layout and stopped that build in placement (``core_reset_buffer_4_0`` at 0.500 ns of slew), so the ``scan_en``
tree keeps the pair as one load, as in the 103 MHz layouts.

The first global routes overflowed. One to three gcell edges on Metal2 stood over the capacity that global
routing keeps back, although each had free tracks. The tightest gcells were 80 to 81% full, against 77 to 79% on
the 103 MHz cores, and moving the placement density from 0.62 to 0.61 only moved the spot. The fast grade now
keeps back 60% of Metal2 in place of 65% (``flow/config.mk``), and its global route ends without overflow.

Placed timing by class
----------------------

The placed layout misses 7.76 ns only on the ring read: WNS -0.623 ns, TNS -50.106 ns, 96 endpoints below zero,
all of them read registers of the two ring banks. With ideal clocks every other class has slack.

========================  =========  ==========  ==========  =====  ==============================================================
class                     endpoints  below zero  worst (ns)  cells  worst path
========================  =========  ==========  ==========  =====  ==============================================================
ring read                 96         96          -0.623      3      ``u_ring.u_bank0/A_DOUT[48]`` to ``u_ring.u_bank0.read_data[48]``
history read              96         0           +0.324      1      ``u_hist0/A_DOUT[14]`` to ``u_hist0.read_data[14]``
FIFO read                 64         0           +0.290      1      ``u_out.u_fifo/A_DOUT[2]`` to ``u_out.u_fifo.read_data[2]``
bank0 address             10         0           +1.740      23     ``u_ring.queue_head[1]`` to ``u_ring.u_bank0/A_ADDR[3]``
bank0 enables             3          0           +0.744      24     ``u_ring.queue_head[1]`` to ``u_ring.u_bank0/A_MEN``
bank0 data                50         0           +2.002      20     ``u_ctrl.state[1]`` to ``u_ring.u_bank0/A_DIN[53]``
bank0 mask                64         0           +3.450      15     ``u_ctrl.state[0]`` to ``u_ring.u_bank0/A_BM[63]``
bank1 address             10         0           +1.322      22     ``u_ctrl.state[1]`` to ``u_ring.u_bank1/A_ADDR[3]``
bank1 enables             3          0           +1.344      19     ``u_ctrl.state[1]`` to ``u_ring.u_bank1/A_MEN``
bank1 data                50         0           +1.674      20     ``u_ctrl.state[1]`` to ``u_ring.u_bank1/A_DIN[11]``
bank1 mask                64         0           +2.117      21     ``u_ctrl.state[1]`` to ``u_ring.u_bank1/A_BM[63]``
hist0 address             9          0           +7.349      2      ``u_hist0.pin_address[6]`` to ``u_hist0/A_ADDR[6]``
hist0 enables             3          0           +6.484      1      ``u_hist0.pin_enable`` to ``u_hist0/A_MEN``
hist0 data                48         0           +7.101      2      ``u_hist0.pin_low[19]`` to ``u_hist0/A_DIN[19]``
hist1 address             9          0           +7.495      1      ``u_hist1.pin_address[6]`` to ``u_hist1/A_ADDR[6]``
hist1 enables             3          0           +6.434      1      ``u_hist1.pin_write`` to ``u_hist1/A_WEN``
hist1 data                48         0           +6.948      3      ``u_hist1.pin_low[9]`` to ``u_hist1/A_DIN[9]``
fifo address              9          0           +4.602      7      ``u_pack.word_valid`` to ``u_out.u_fifo/A_ADDR[5]``
fifo enables              3          0           +2.489      14     ``u_out.fifo_level[0]`` to ``u_out.u_fifo/A_MEN``
fifo data                 64         0           +6.559      3      ``u_pack.word[39]`` to ``u_out.u_fifo/A_DIN[39]``
lane multiply             896        0           +0.329      36     ``u_lane0/sample[0]`` to ``u_lane0/partial_low[33]``
48-bit accumulate         384        0           +0.713      31     ``u_lane3/first_pipe[2]`` to ``u_lane3/accumulator[47]``
stall to lane gate        1          0           +5.141      3      ``u_ring.stall`` to ``u_gate_lane enable``
stall, all endpoints      176        0           +2.189      17     ``u_ring.stall`` to ``u_ring.open_block[15]``
root gate enables         4          0           +2.603      11     ``u_rst_core.stages[2]`` to ``u_gate_slice enable``
register gate enables     56         0           +1.229      25     ``u_ctrl.stall_cycles[1]`` to ``u_ctrl.u_gate_stall_cycles enable``
tready to gate enables    1          0           +1.407      4      ``m_axis_tready`` to ``u_out.u_gate_beat enable``
tready to registers       67         0           +0.493      9      ``m_axis_tready`` to ``u_out.m_axis_tdata[51]``
compressor                604        0           +0.615      34     ``u_comp.x_first`` to ``u_comp.residual[25]``
packer and arbiter        848        0           +1.225      18     ``u_pack.word_valid`` to ``u_pack.fill[5]``
CIC                       4,644      0           +0.635      25     ``u_ctrl.state[1]`` to ``u_cic.g_integrator[2].value[10][2]``
APB clk to pclk           34         0           +6.734      3      ``u_ctrl.reg_rdata[17]`` to ``u_regs.apb_prdata[17]``
APB pclk to clk           46         0           +6.926      1      ``u_regs.reg_wdata[21]`` to ``u_ctrl.host_wdata[21]``
APB inside pclk           245        0           +21.409     3      ``u_regs.apb_prdata[31]`` to ``scan_out[7]``
other                     4,743      0           +0.221      10     ``u_seq.hist_sample`` to ``u_hist1.pin_low[4]``
all                       13,195     96          -0.623      3      ``u_ring.u_bank0/A_DOUT[48]`` to ``u_ring.u_bank0.read_data[48]``
========================  =========  ==========  ==========  =====  ==============================================================

Each class takes its paths from and to named pins, so an endpoint can stand in several classes. An endpoint whose
worst path is in no class counts under "other". The history and FIFO macros write whole words, so they have no
mask class, and their inputs leave the history macros' pin registers with 6.4 ns or more.

The ring read's worst path is the macro's access of 7.675 ns (7.31 ns derated by 5%) and two inverters that the
repair put in front of the bank select. The read register captures at 7.148 ns, 7.76 ns less the uncertainty and
its setup, so no placement can close it. The SRAM inputs and the ``m_axis_tready`` classes keep slack here because
the clocks are still ideal. The clock tree moves each SRAM clock pin and each gate's clock pin away from the
registers, which the first full pass measures (``runs/fast_first_pass_4_0.rst``).

Endpoint slack of ``clk`` at placement, 12,940 endpoints:

==============  =========
slack (ns)      endpoints
==============  =========
below -0.5      96
-0.5 to 0       0
0 to 0.3        5
0.3 to 0.4      170
0.4 to 0.6      64
0.6 to 1.0      119
1.0 to 2.0      371
2.0 to 3.0      930
3.0 and over    11,185
==============  =========

Most of the 175 endpoints between 0 and 0.4 ns are the 160 read registers of the history macros and the FIFO.
The thinnest endpoint outside the ring read, at +0.221 ns, is a history pin register (``u_hist1.pin_low[4]``)
behind ten cells from ``u_seq.hist_sample``, which falls under "other".

Not checked
-----------

The class table uses ideal clocks and placement-estimated wires, so the SRAM inputs and gate enables are not yet
judged here. Hold is not judged at placement. The placed layout was checked by ``make early`` (sign-off's
constraints and taps, passed) and not signed off further.
