Fast grade first full pass at 7.76 ns (release 4.0, part 1)
===========================================================

The unchanged RTL of the fast grade ``acq_core_fast`` was built through the whole flow at 7.76 ns, from the
trial placement (``runs/fast_trial_4_0.rst``) through the clock tree, routing, the routed stage's three passes and
the GDS, and signed off however dirty it came out. The layout was built at ``f8af3f3`` (``make final
CORE=acq_core_fast``) and signed off with the bench of ``b0010b1``, which changes no stage input
(``make signoff CORE=acq_core_fast SIGNOFF_FLAGS="--record --out build/signoff-first"``), in a clone under
``/var/cache`` with eight threads. The sign-off run recorded the grade's figures in ``runs/signoff.csv``.

.. image:: ../doc/figures/layout_fast.png
   :width: 500
   :alt: routed layout of acq_core_fast, first pass

Sign-off
--------

Sign-off ended ``SIGNOFF FAIL acq_core_fast (not signed off): 28 passed; failed: slack``, with the lock not
applicable in that clone (no locked limits beside it) and nothing to compare in ``record`` on a recording run::

    FAIL  slack        41 of 42 items passed, 108 s
            fail setup/func/slow_1p08V_125C: -0.52192 ns (at least 0), u_core.u_ring.u_bank1.g_standard.u_sram.
            u_macro/A_DOUT[0] to u_core.u_ring.u_bank1.g_standard.u_sram.read_data[0]$_DFF_P_/D; 96 of 11917
            endpoints miss, by 45.29 ns in all
    PASS  mutants      2 of 2 items passed, 375 s
    PASS  drc          3 of 3 items passed, 1433 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       11 of 11 items passed, 151 s

The one miss is the ring read, which no layout can close at 7.76 ns, and it stands in ``signoff/pending`` until
part 2 reads the banks in two cycles. With that row in place, ``make signoff CORE=acq_core_fast SIGNOFF_FLAGS="--out
build/signoff-open"`` in the working tree at ``303e4a8``, beside the locked limits, rebuilt the same final DEF
(sha256 ``91b7d31d...``, equal to the first pass's) and ended ``SIGNOFF OPEN acq_core_fast (not signed off): 30
passed; open: slack``, with the lock passed and the record 32 of 32 against the first pass's figures, and ``make``
exited 0. Every project check passed beside it: clock report, tree report, scan
shift, TopMetal2, utilization, idle power, the stricter antenna deck, the stall and assertion benches, the
hand-off views and their check and read-back.

==========================================  ====================  ==========================  ========================
figure                                      fast grade target     first pass                  check
==========================================  ====================  ==========================  ========================
setup, slow corner, ``func``                met                   -0.522 ns (96 endpoints)    sign-off ``slack``
setup, typical and fast corners             met                   +1.067 and +1.454 ns        sign-off ``slack``
hold, fast corner, ``func`` and ``shift``   +0.050 ns at least    +0.092 and +0.092 ns        sign-off ``slack``
scan shift setup, slow corner               met                   +17.43 ns                   sign-off ``slack``
clock skew                                  0.10 ns (0.090)       0.060 ns                    sign-off ``goals``
port skew                                   0.06 ns at most       0.029 ns                    sign-off ``goals``
clock insertion, slow / typical / fast      none                  1.92 / 1.21 / 0.82 ns       sign-off ``clocks``
workload power, typical corner              37.5 mW at most       34.55 mW                    sign-off ``power``
clock network's share of that power         none                  9.42 mW                     sign-off ``power``
idle / waiting to full-load cell power      15% at most           5.1% / 8.9%                 ``make idle-power``
static drop per rail                        1.5% of 3%            0.038%                      sign-off ``ir``
DRC, LVS, router markers                    none                  none                        sign-off
gate antennas, stricter deck                180 at most           175.7                       ``make antenna-strict``
reset trees: loads, buffers, widest group   as 3.1                1,163, 254, 89.8 um         ``make tree-report``
core reset release, slow / fast, ``func``   met                   recovery +4.556 / +6.394    ``make tree-report``
                                                                  removal +1.768 / +0.617 ns
SRAM clock offset, slow / fast              -0.3 to +0.05 ns      -0.144 to -0.121 /          ``make clock-report``
                                                                  -0.062 to -0.049 ns
cells after synthesis                       about 32,000          29,779                      sign-off ``size``
final cell area, utilization                75% at most           686,721 um2, 59.5% (58.6%   ``make utilization``
                                                                  without spares)
scan shift through every chain              every flop            8 chains, 5,794 flops       ``make scan-shift``
read-back in a chip top                     within 3% of period   2.3% (``trig_in`` setup)    ``make handoff-readback``
mutants                                     85% of 30, 70% of 20  26 of 30, 18 of 20          sign-off ``mutants``
coverage, lines and branches                90%                   99.1% and 98.2%             sign-off ``coverage``
output set every                            1,006 cycles at most  1,005.8 cycles              sign-off ``goals``
==========================================  ====================  ==========================  ========================

Workload power comes to 34.55 mW against the 34.1 mW that the 3.1 standard core's 27.27 mW scales to, inside the
37.5 mW limit. The routed stage's trim took the slow-corner spread from 90.9 ps to 62.9 ps in two passes, and
the third, measure-only pass wrote the layout it measured (``trim_check`` within 0.0 ps at all three corners).

Setup by class on the final layout
----------------------------------

``make classes-final CORE=acq_core_fast`` on the final layout with its slow-corner parasitics:

========================  =========  ==========  ==========  =====  ==============================================================
class                     endpoints  below zero  worst (ns)  cells  worst path
========================  =========  ==========  ==========  =====  ==============================================================
ring read                 96         96          -0.522      1      ``u_ring.u_bank1/A_DOUT[0]`` to ``u_ring.u_bank1.read_data[0]``
history read              96         0           +0.304      1      ``u_hist1/A_DOUT[55]`` to ``u_hist1.read_data[55]``
FIFO read                 64         0           +0.367      1      ``u_out.u_fifo/A_DOUT[63]`` to ``u_out.u_fifo.read_data[63]``
bank0 address             10         0           +0.904      19     ``u_ring.queue_head[1]`` to ``u_ring.u_bank0/A_ADDR[0]``
bank0 enables             3          0           +1.062      19     ``u_ring.queue_head[1]`` to ``u_ring.u_bank0/A_MEN``
bank0 data                50         0           +1.528      19     ``u_ctrl.state[0]`` to ``u_ring.u_bank0/A_DIN[37]``
bank0 mask                64         0           +2.381      15     ``u_ctrl.state[0]`` to ``u_ring.u_bank0/A_BM[63]``
bank1 address             10         0           +1.379      21     ``u_ring.queue_head[1]`` to ``u_ring.u_bank1/A_ADDR[2]``
bank1 enables             3          0           +0.926      19     ``u_ring.queue_head[1]`` to ``u_ring.u_bank1/A_MEN``
bank1 data                50         0           +1.334      20     ``u_ctrl.state[1]`` to ``u_ring.u_bank1/A_DIN[45]``
bank1 mask                64         0           +1.749      22     ``u_ctrl.state[1]`` to ``u_ring.u_bank1/A_BM[31]``
hist0 address             9          0           +6.494      3      ``u_hist0.pin_address[8]`` to ``u_hist0/A_ADDR[8]``
hist0 enables             3          0           +5.730      2      ``u_hist0.pin_enable`` to ``u_hist0/A_MEN``
hist0 data                48         0           +6.228      3      ``u_hist0.pin_low[13]`` to ``u_hist0/A_DIN[13]``
hist1 address             9          0           +6.215      3      ``u_hist1.pin_address[8]`` to ``u_hist1/A_ADDR[8]``
hist1 enables             3          0           +5.730      2      ``u_hist1.pin_enable`` to ``u_hist1/A_MEN``
hist1 data                48         0           +5.990      4      ``u_hist1.pin_low[9]`` to ``u_hist1/A_DIN[9]``
fifo address              9          0           +4.982      7      ``u_pack.word_valid`` to ``u_out.u_fifo/A_ADDR[1]``
fifo enables              3          0           +2.608      9      ``u_out.read_loaded`` to ``u_out.u_fifo/A_MEN``
fifo data                 64         0           +6.126      3      ``u_pack.word[62]`` to ``u_out.u_fifo/A_DIN[62]``
lane multiply             896        0           +0.031      36     ``u_lane2/weight[11]`` to ``u_lane2/partial_high[32]``
48-bit accumulate         384        0           +0.802      32     ``u_lane1/first_pipe[2]`` to ``u_lane1/accumulator[47]``
stall to lane gate        1          0           +3.413      3      ``u_ring.stall`` to ``u_gate_lane enable``
stall, all endpoints      176        0           +1.334      12     ``u_ring.stall`` to ``u_ring.queue_count[2]``
root gate enables         4          0           +1.184      8      ``u_pack.state[3]`` to ``u_gate_cap enable``
register gate enables     56         0           +0.597      21     ``u_ctrl.run_cycles[3]`` to ``u_ctrl.u_gate_run_cycles enable``
tready to gate enables    1          0           +0.843      3      ``m_axis_tready`` to ``u_out.u_gate_beat enable``
tready to registers       67         0           +0.361      7      ``m_axis_tready`` to ``u_out.m_axis_tdata[52]``
compressor                604        0           +0.676      34     ``u_comp.x_first`` to ``u_comp.residual[25]``
packer and arbiter        848        0           +0.550      11     ``u_ctrl.state[0]`` to ``u_pack.channel[2]``
CIC                       4,644      0           +0.902      25     ``u_ctrl.state[1]`` to ``u_cic.g_integrator[1].value[9][2]``
APB clk to pclk           34         0           +6.739      3      ``u_ctrl.reg_rdata[2]`` to ``u_regs.apb_prdata[2]``
APB pclk to clk           46         0           +6.901      1      ``u_regs.reg_wdata[15]`` to ``u_ctrl.host_wdata[15]``
APB inside pclk           245        0           +21.404     8      ``apb_penable`` to ``u_regs.apb_prdata[31]``
other                     4,744      0           +0.368      13     ``u_pack.state[2]`` to ``u_ring.open_loss``
all                       13,197     96          -0.522      1      ``u_ring.u_bank1/A_DOUT[0]`` to ``u_ring.u_bank1.read_data[0]``
========================  =========  ==========  ==========  =====  ==============================================================

On the final layout too the ring read is the only class below zero. The clocks are now propagated, which moves
each SRAM clock pin about 0.13 ns ahead of its capture registers and each gate's clock pin ahead of the registers
it drives. Even so, every SRAM input class keeps +0.9 ns or more, against the -0.6 to -0.9 ns that subtracting
1.95 ns from the 103 MHz cores' slacks had suggested, because synthesis and repair at 7.76 ns build those paths
faster. The thinnest paths left are the lane multiply (+0.031 ns through 36 cells), the history read
(+0.304 ns), the stream registers behind ``m_axis_tready`` (+0.361 ns) and the FIFO read (+0.367 ns).
``m_axis_tready`` reaches the slice's gate enable with +0.843 ns, where the gate's earlier clock takes 0.35 ns of
its time against the slice's registers.

Endpoint slack of ``clk`` on the final layout, 12,940 endpoints:

==============  =========
slack (ns)      endpoints
==============  =========
below -0.5      8
-0.5 to 0       88
0 to 0.3        17
0.3 to 0.4      41
0.4 to 0.6      190
0.6 to 1.0      134
1.0 to 2.0      539
2.0 to 3.0      929
3.0 and over    10,994
==============  =========

The first attempts
------------------

Three builds of the pass stopped or came out wrong before this one, and each changed the flow for the fast grade
only (``runs/fast_trial_4_0.rst``):

* Two builds stopped after global routing on one to three gcell edges of Metal2 over the kept-back capacity, at
  placement densities of 0.62 and 0.61. The fast grade now keeps back 60% of Metal2, and global routing ends
  without overflow (tightest gcells 82% full).
* One build reached sign-off with the core reset's tree at 704 of its 1,163 loads, the rest still behind
  synthesis's inverters. Sign-off failed on setup (-0.494 ns on the ring read), on mutants (25 of 30, before the
  bench tests of ``b0010b1``) and on the missing record, and passed its goals (power 33.50 mW, clock skew
  0.077 ns, port skew 0.037 ns, hold +0.089 ns). The reset trees now take the inverters and get all 1,163 loads.

The 103 MHz cores
-----------------

The fast grade changed shared files: the constraints (the period from ``constraints/levels.sdc``), the floorplan
script, the tree builder, the routing and flow settings, and the bench scripts' period. Each change either has no
effect at 9.71 ns or is set for the fast grade alone. One build of each 103 MHz core at ``f8af3f3`` (``make final``
in a clone under ``/var/cache``, eight threads) ended on a final DEF equal byte for byte to that of the 3.1 record
run:

=================  ====================================================================  =========
core               sha256 of ``6_final.def``                                             3.1 record
=================  ====================================================================  =========
``acq_core``       ``4c82cd2443865c4c0950e9a55c5ff2b99d8fc16efcc22746cee5b4041e343cdb``  equal
``acq_core_deep``  ``b7fc304e4d78ddce125fc838a645e3994717804956f371c2e6d162136bc3f5bb``  equal
=================  ====================================================================  =========

Two earlier builds of the deep core showed why the tree change is the fast grade's alone. Taking ``scan_en``'s
inverter pair into its tree stopped the deep core in placement (``core_reset_buffer_4_0`` at 0.500 ns of slew),
and following the inverted side of the deep core's reset moved its tree from 256 to 268 buffers and its routed
setup from +1.222 to +1.561 ns. Neither change is kept for the 103 MHz cores.

CI
--

``.ci/run`` (``make ci``, now for the three levels) passed from a fresh clone of ``b0010b1`` under ``/var/cache``
with an empty ``HOME`` and only ``PATH`` and ``PDK_ROOT`` set, in 919 s (15 min 19 s). On the fast level it ran the
stall benches, the twelve bench runs with assertions, placement with the floorplan, spare and tree checks,
equivalence of the placed netlist, sign-off's early checks, and sign-off's lock, design, bench, coverage and
mutant checks (26 of 30 and 18 of 20, survivors 1, 16, 17, 20, 91 and 98). Other builds and a sign-off ran beside
it. The same from a fresh clone of ``7a32d7e``, with the records and documents of this part, passed in 808 s
(13 min 28 s) on an otherwise idle machine.

Not checked
-----------

The lock was compared only in the second sign-off of the same layout in the working tree. The kit's own antenna
deck (``make antenna-kit``) found no marker on this layout. The
pass measures the unchanged RTL, so the class table shows today's netlist, not part 2's. No robustness builds of
the fast grade were made, and the build-to-build spread of its thin paths is not known; between the build with the
short reset tree and this one the lane multiply moved from +0.139 to +0.031 ns and the stream registers from
+0.065 to +0.361 ns.
