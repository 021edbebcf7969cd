Register-level clock gates
==========================

Release 1.1 adds 56 clock gates below the four root gates. Each one is an ``acq_clock_gate`` around
``sg13g2_slgcp_1`` and clocks one group of registers that load together, so a register no longer burns clock
power in the cycles where it holds its value. In release 1.0 three quarters of the workload power was clock: the
5,596 flops drew about 4 uW each whatever their data did, and the tree below them 9.7 mW.

Rules
-----

A group's enable is the OR of every condition under which one of its registers takes a new value. That includes
``clear``, ``counter_clear``, ``begin_clear`` and, for the stall length, a count that is not yet zero. A register
whose own load condition equals the whole enable loses its hold multiplexer, since the gate now does that work:
its last ``else if`` became ``else``. A register whose condition is narrower keeps its own ``if``.

A register stays on its root branch when it loads in most cycles, or when its load condition is not known a cycle
before the edge that needs it. Examples are the CIC's input bits, strobe, phase counter and set-ready flag, the
lanes' tap, first and last pipes, the sequencer, the compressor's residual pipeline, the packer's placement
registers and every state register. The SRAM clock pins stay on their root branches, where the macros' own enables
already stop them.

For every gate:

- ``test_enable`` is ``scan_en``, so shift clocks every flop.
- The enable also takes ``~core_rst_n``, so the gate is open in reset, as the root gates are. The gates of the
  host copy and of the answer in ``acq_ctrl`` are the exception. Those registers have no reset and carry data
  across the register handshake, so they must hold through a core reset as they did in release 1.0.
- A gate below a root gate inherits that gate's stops, the stall included. The free-part gates in ``acq_ctrl``
  take their events from the ticks, which already carry ``run``, ``lane_en`` and ``cap_en``.
- The enable comes from registers through a few gates. Its setup is read at placement against the gate's clock
  pin, which is earlier than the registers' clock by the gate's own sub-tree.

Every gate has two kinds of assertion next to it. One says that its registers keep their value in a cycle after
the enable (reset term included) was low. The other says that each load condition still written in the group's
``always`` block implies the enable, which is what fails when a condition is left out of the enable. Both run in
every bench run of ``make assert-bench`` and in sign-off's bench check.

Because the hold multiplexers are gone, a gate forced open would load its registers in cycles where release 1.0
held them, so the design does not run with gates forced open. A missing load condition is caught by the second
kind of assertion and by the bit-exact benches instead (fault ``gate_counter_clear``).

Groups
------

The duty is the share of ``clk`` edges that reach the group in the workload's load window, from the activity of
sign-off's power check on the 1.1 layout.

=========  =================================  ======================================  =====  ===========================================  ======
unit       gate                               registers                               flops  enable                                       duty
=========  =================================  ======================================  =====  ===========================================  ======
CIC        ``g_integrator[s].u_gate`` x 4     integrator stage s, all channels        224    accepted strobe or ``clear``                 6.4%
CIC        ``g_comb[s].u_gate`` x 4           comb stage s history ring and output    238    stage s active or ``clear``                  12.7%
CIC        ``u_gate_snapshot``                snapshot shift register                 224    snapshot load, or stage 0 or 3 active        15.9%
CIC        ``u_gate_buffer``                  set buffer                              224    set commit                                   0.8%
lane x 4   ``u_gate_operand``                 sample, weight                          44     tap                                          42.6%
lane x 4   ``u_gate_multiply``                both partial products                   68     tap one stage on                             42.6%
lane x 4   ``u_gate_product``                 product                                 44     tap two stages on                            42.6%
lane x 4   ``u_gate_accumulate``              accumulator                             48     tap three stages on                          42.6%
lane x 4   ``u_gate_result``                  result                                  24     last tap, four stages on                     2.8%
ring       ``u_gate_queue``                   trigger queue, ``first_set``            100    trigger reload or queue push                 0.0%
ring bank  ``u_gate_buffer`` x 2              write buffer pair                       116    push                                         0.4%
comp       ``u_gate_block``                   block channel, position, count          19     start while idle                             0.05%
comp       ``u_gate_search``                  scaled sum, Rice parameter              36     settle or search step                        0.7%
comp       ``u_gate_predictor``               prediction, previous sample             50     sample valid                                 5.8%
comp       ``u_gate_sum``                     first-pass sum and carry                33     ``clear``, start, summing or carry left      3.6%
pack       ``u_gate_block``                   block index, count, loss, trigger       49     block taken while idle                       0.0%
pack       ``u_gate_accumulator``             bit accumulator                         64     ``clear`` or placing                         3.0%
pack       ``u_gate_word``                    output word                             64     word complete                                0.8%
out        ``u_gate_fifo``                    FIFO pointers and level                 28     ``clear``, write or read issue               1.7%
out        ``u_gate_beat``                    ``m_axis_tdata``, ``m_axis_tlast``      65     pop, or a read into an empty slice           1.7%
out        ``u_gate_arrival``                 skid data, load count                   74     read loaded                                  0.8%
ctrl       ``u_gate_host``                    host address, write flag, data          45     request copy                                 0.07%
ctrl       ``u_gate_answer``                  read data, error                        33     request taken                                0.07%
ctrl       ``u_gate_config``                  ``CONFIG`` fields                       19     ``CONFIG`` write                             0.0%
ctrl       ``u_gate_parameters``              ``cfg_pretrig``, ``cfg_post_blocks``    18     ``begin_clear``                              0.0%
ctrl       ``u_gate_sets``                    set count, first and last set           96     ``counter_clear`` or set tick                0.1%
ctrl       ``u_gate_run_cycles``              ``RUN_CYCLES``                          32     ``counter_clear`` or run tick                100%
ctrl       ``u_gate_lane_busy_cycles``        ``LANE_BUSY``                           32     ``counter_clear`` or busy tick               48.1%
ctrl       ``u_gate_stall_cycles``            ``STALL_CYCLES``                        32     ``counter_clear`` or stall tick              0.0%
ctrl       ``u_gate_lost_cic``                ``LOST_CIC``                            32     ``counter_clear`` or CIC loss tick           0.0%
ctrl       ``u_gate_lost_ring``               ``LOST_RING``                           32     ``counter_clear`` or a ring loss             0.0%
ctrl       ``u_gate_window``                  stall window position                   10     ``counter_clear`` or run tick                100%
ctrl       ``u_gate_peak``                    window stalls, ``STALL_PEAK``           22     ``counter_clear``, or a stall tick or        0.1%
                                                                                             window start while running
ctrl       ``u_gate_stall_length``            stall length, ``STALL_LONGEST``         32     ``counter_clear``, stall tick or length      0.0%
                                                                                             not yet zero
=========  =================================  ======================================  =====  ===========================================  ======

Each counter gate also drops its tick once the counter has stopped at its top value, which is the same carry that
held the counter in release 1.0. Only 23 flops of ``acq_ctrl`` stay on the free ``clk`` (synchronizers, state,
flags and event ticks).

The table gives release 1.1. In release 1.2 ``u_gate_config`` also clocks the ``TRIG_FALL`` register, 20 flops in
all, which the ECO put on the same clock leaf as ``TRIG_EN``.

What they save
--------------

Flop power by unit and the clock tree, sign-off's power check at the typical corner over the workload's load
window. Release 1.0 is its sign-off record run (``runs/power_baseline.rst``) and release 1.1 its release run
(``runs/release_1_1.rst``), whose per-instance list ``scripts/power_groups.py`` sums. How each step of gates moved
these figures is in ``runs/clock_gates.rst``.

======================  ==========  ==========
part                    1.0 (mW)    1.1 (mW)
======================  ==========  ==========
CIC flops               9.06        1.91
lane flops              4.65        2.66
ring flops              2.21        0.96
compressor flops        1.45        0.89
packer flops            1.44        0.69
output flops            1.02        0.31
control flops           2.00        0.37
other flops             1.64        1.66
clock tree and gates    9.72        5.36
SRAM macros (estimate)  7.65        7.65
other logic             2.45        2.23
total                   43.27       24.67
======================  ==========  ==========

The tree itself has more cells than before (1,938 against 1,059), because the tighter skew limit that the gates
need is met with inverter pairs, but most of them sit below a gate and are stopped with it.

Placement and tree
------------------

``flow/place_gates.tcl`` moves each register-level gate to the centroid of its registers after global placement.
A gate that drives other gates is a root gate and stays under the clock pin. The tree builder balances each gate's
sub-tree against the rest. With the gates in place the builder needs a skew limit of 50 ps (100 ps in release
1.0) to keep sign-off's clock skew under 0.10 ns. The step that holds back the free ``clk`` registers counts the
free part's gates among its sinks and now reads the gap on the global routes before it sizes anything
(:doc:`floorplan`).
