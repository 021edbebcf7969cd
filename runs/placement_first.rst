First floorplan and placement
=============================

The floorplan was sized from the first synthesis (53% of cells and macros over
the core) and the flow ran through scan insertion, global placement, scan
stitching, port buffering, repair, detailed placement and a setup repair. Timing
is read at the slow corner (1.08 V, 125 C) with 5% derates, 0.29 ns of setup
uncertainty and the functional constraints, with ideal clocks and wires
estimated from placement.

First try
---------

Detailed placement failed on 172 cells of the sequencer and one broadcast
buffer, with 650,631 um2 of movable cells in the core. The sequencer's guide had
been sized at 50% density from its synthesized area, and the CIC guide, which
spans the middle of the west column, was laid over it, so the two regions
overlapped.

We now size every guide at 40% density and give the CIC two boxes, one on each
side of the sequencer. The second try placed cleanly.

A power-grid analysis of that layout then found 487 cells with no supply: the
``scan_en`` buffers and the repair buffers are added after the grid, and no
step joined them to VDD and VSS. The stitching and the repair hooks now end with
``global_connect``, and the analysis finds every cell connected.

Result
------

=========================== =================== ==================
Figure                      Before setup repair After setup repair
=========================== =================== ==================
clk WNS                     -0.157 ns           +1.050 ns
clk TNS                     -0.175 ns           0
failing clk endpoints       3                   0
pclk WNS                    +21.45 ns           +21.47 ns
worst hold (ideal clocks)                       -0.612 ns
placed cells                                    37,388
placed cell area                                640,781 um2
placed utilization                              56.7%
final overflow (global)     0.095
=========================== =================== ==================

The target for this round was no worse than -0.49 ns on ``clk``. Before the
repair the three failing endpoints were all in lane multipliers; after it the
worst paths are the SRAM read paths, which no repair can shorten because the
read register already sits at the pins:

======= ======== ============================================ =======================================
Unit    Slack    Start                                        End
======= ======== ============================================ =======================================
u_hist1 1.050 ns ``u_hist1.u_sram.u_macro/A_DOUT[2]``         ``u_hist1.u_sram.read_data[2]``
u_hist0 1.065 ns ``u_hist0.u_sram.u_macro/A_DOUT[3]``         ``u_hist0.u_sram.read_data[3]``
u_ring  1.073 ns ``u_ring.u_bank1.u_sram.u_macro/A_DOUT[48]`` ``u_ring.u_bank1.u_sram.read_data[48]``
u_lane1 1.269 ns ``u_lane1/weight[2]``                        ``u_lane1/partial_low[33]``
u_lane2 1.302 ns ``u_lane2/weight[12]``                       ``u_lane2/partial_high[32]``
u_lane3 1.324 ns ``u_lane3/weight[12]``                       ``u_lane3/partial_high[33]``
u_lane0 1.383 ns ``u_lane0/weight[3]``                        ``u_lane0/partial_low[33]``
u_out   1.807 ns ``u_out.u_fifo.u_macro/A_DOUT[8]``           ``u_out.u_fifo.read_data[8]``
u_comp  2.114 ns ``u_comp.x_first``                           ``u_comp.residual[25]``
u_ctrl  2.606 ns ``u_ctrl.lost_cic[9]``                       ``u_ctrl.lost_cic[30]``
u_pack  2.660 ns ``u_ring.queue_head[1]``                     ``u_pack.block_set[23]``
u_cic   2.931 ns ``u_ctrl.state[0]``                          ``u_cic.history[0][2][7]``
u_seq   3.898 ns ``u_ctrl.state[0]``                          ``u_seq.hist_address[5]``
======= ======== ============================================ =======================================

The worst hold path (-0.612 ns) ends at the FIFO macro's inputs; SRAM inputs
need up to 0.64 ns of hold and are repaired once the clock tree exists.

Every chain is stitched (seven of 786 or 787 flops on ``clk``, one of 85 on
``pclk``), the floorplan check passes on the placed DEF, the placed netlist is
equivalent to the RTL with ``scan_en`` held at 0, and sign-off's early run
(constraints, exceptions and taps in both modes) passes::

  placed clk: WNS 1.050 ns, TNS 0.000 ns, 0 failing endpoints
  placed pclk: WNS 21.470 ns, TNS 0.000 ns, 0 failing endpoints
  placed utilization 0.567 (cells and macros over the core)
  chain 0 on clk: 786 flops
  chain 7 on pclk: 85 flops
  check_floorplan: PASS

Not run yet: the clock tree, routing, and timing with propagated clocks or
extracted parasitics. The ring read path's margin in particular has to be read
again once the banks' clocks are built.
