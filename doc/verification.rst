Verification
============

The core is verified at its ports by one self-checking testbench, ``acq_core_tb``. It was written from the
specification (:doc:`interface` and the chapters of :doc:`spec`) and not from the RTL, and it never looks inside the
design. It drives the modulator, trigger, APB and AXI4-Stream ports like the chip around the core would, and judges
only what comes back. The expected samples and the expected stream come from the reference model
(``model/acq_model.py``), which turns a short case description into vector files.

Testbench
---------

=============================  =========================================================================================
file                           contents
=============================  =========================================================================================
``tb/acq_core_tb.sv``          top module: clocks, resets, the ``dut`` instance, capture control, the tests, the report
``tb/acq_tb_apb.sv``           APB requester (one transfer at a time) and the APB port rules
``tb/acq_tb_modulator.sv``     plays a strobe file on ``mod_data`` and ``mod_valid``, or free-running random strobes
``tb/acq_tb_axis_sink.sv``     the DMA side of the stream: ``m_axis_tready`` pattern, beat log and handshake rules
``tb/acq_tb_stream_pkg.sv``    stream decoder and checker, written from :doc:`interface` (Output stream)
``tb/acq_tb_pkg.sv``           error counting, ``FIGURE`` lines
``tests/cases/NAME.json``      case descriptions: modulator inputs, strobe gaps, trigger, holds and stop
``tests/cases/NAME.*.hex``     vectors generated from them by ``scripts/gen_cases.py``
``tests/cases/deep/``          the deep core's cases and vectors, each with ``ring_depth`` 512 (Deep-memory core, below)
``tb/acq_stall_tb.sv``         wraps ``acq_core_tb`` and forces the stall flag (Stall benches, below)
``tb/acq_ring_tb.sv``          ``acq_ring`` alone, against a model of the bank port
``tests/faults/NAME.patch``    faults planted in a copy of the RTL, which the own benches must catch
=============================  =========================================================================================

After any change to a case description, ``python3 scripts/gen_cases.py`` rewrites the vectors, and
``python3 scripts/gen_cases.py --check`` fails when a committed vector file is stale.

How a run works
---------------

``clk`` runs at the period given by ``+period_ns`` (9.71 ns by default). ``pclk`` runs at 40 ns and starts 7.3 ns
later, so the phase between the two clocks walks through every value over a run. Both resets are asserted 1 ns into
the run, ``presetn`` is released after 203 ns and ``rst_n`` 14 ns later, at no clock edge.

A capture starts with a ``CONFIG`` write and a ``START`` write. The bench polls ``STATUS`` until the state is
running and only then plays the strobe file from its first strobe, because the model's set 0 is the first output set
after the start-up clear. While the core is idle the modulator driver strobes random data every 16 or 17 cycles, and
between strobes ``mod_data`` always carries random bits, so a CIC that samples without ``mod_valid`` shows up at once.
The free-running strobes can also be given a fixed gap, which the ``fast`` run sets below the port's minimum.

The trigger, the ``m_axis_tready`` hold-offs and the stop are placed by ``SET_COUNT``, as the model expects. Output
set ``s - 1`` completes with CIC set ``8s + 7``, after strobe ``64s + 63`` (:doc:`spec/schedule`). The bench starts
polling at strobe ``64s + 32``, so it sees the count reach ``s`` within one register read (about 25 ``clk`` cycles).
A count that is already there at the first read is an error. The case's trigger delay then moves the trigger up to 850
cycles into the set. Slot 3 of the next set is taken one set period (about 1,006 cycles) after the count moved, so the
trigger set stays the one the case names, while the trigger lands before slot 0, between slots 0 and 1, 1 and 2, or
2 and 3. Two sets after the trigger a second ``trig_in`` edge comes, which must be ignored.

After the stop the bench waits for the idle state with ``FLUSH_DONE``, reads every status counter and checks the
capture. Outputs that the bench drives from procedures (APB signals and ``trig_in``) change 1 ns after the clock
edge, so that every simulator sees them settled at the next edge whatever order it runs its processes in. The other
inputs come from clocked processes.

Checks
------

Every capture gets the same checks:

* Every beat equals the model's stream, and the beat count matches.
* An independent decoder follows the stream format: header fields, bits 27:24 zero, the sample count, ``k`` by the
  parameter rule recomputed from the decoded residuals, escapes only for a quotient of 16 or more, zero padding, fill
  blocks of zeros up to beat 511, and every full block whose samples are all equal in exactly 3 words.
* Block order: block indices in order, channels 0 to 15 within each, the set field ``F0 + 64j`` in every header,
  ``T`` on block ``P`` only, ``L`` exactly on the block after missing ones, ``S`` only on the last block.
* Every decoded sample equals the model's sample of its set and channel. Samples of sets before 0 must be zero.
* The trigger set and first set equal the case's. The short block holds ``SET_COUNT`` minus its first set samples.
* ``LOST_RING`` equals 1,024 times the number of missing blocks and the model's count, and ``LOST_CIC`` is 0.

The port rules are checked in every cycle once reset has acted:

* ``m_axis_tvalid`` stays high, with ``m_axis_tdata`` and ``m_axis_tlast`` unchanged, until the beat is taken.
  ``m_axis_tlast`` is high on beat 511 of every burst and on no other, counting from 0 after a reset of ``clk``.
* ``m_axis_tvalid`` is low while ``rst_n`` is asserted and until the third ``clk`` edge after it rises, and it is
  never unknown after reset.
* ``apb_pready`` comes only in an access phase and never while ``presetn`` is asserted.
* ``apb_pready`` is low from the moment ``rst_n`` falls until both halves of the register handshake are out of
  reset, which is the third ``clk`` edge and the third ``pclk`` edge after ``rst_n`` rises. There is no grace period.
  The value is judged 0.5 ns after ``rst_n`` falls and 0.5 ns after every ``pclk`` edge, so the fourth ``pclk``
  edge is the first that may raise it. The very first reset of a run is judged only from its first ``pclk`` edge,
  because from a random start its synchronizers may already be low and give the APB registers no reset edge to act
  on.
* A transfer that gets no ``apb_pready`` within 400 ``pclk`` cycles is an error.
* An access that begins as a reset pin rises (``presetn``, or ``rst_n``, which also resets the ``pclk`` half) is
  answered at the eighth ``pclk`` edge after the rise or later. The ``pclk`` side acts first at the fourth edge,
  and the handshake of :doc:`spec/control` then takes at least three wait states (two ``clk`` synchronizer stages,
  the copy and the answer take under one ``pclk`` period, then two ``pclk`` synchronizer stages and the ready
  register). All accesses after resets in the runs were answered at the eighth edge or later.

The status counters are checked against the bench's own counts:

* ``SET_COUNT`` equals the stop set (or lies within two sets of the strobes given, for a capture that ended by its
  block count).
* ``RUN_CYCLES`` lies between the cycles the bench saw in the running state and 400 more.
* ``SET_FIRST`` is at least 960 and at most 3,018 cycles, and ``SET_LAST`` lies between it and ``RUN_CYCLES``.
* ``LANE_BUSY`` lies within the schedule's 40 cycles per even segment and 81 per odd one, for one CIC set less or
  more than the strobes given. The mean set period, (``SET_LAST`` - ``SET_FIRST``) / (``SET_COUNT`` - 1), lies within
  2 cycles of 64 mean strobe gaps.
* ``STALL_CYCLES``, ``STALL_PEAK`` and ``STALL_LONGEST`` are 0, because stage-3 results come about 250 cycles apart
  and the stall flag does not rise in normal operation (:doc:`spec/capture`, Bank access). Only the forced-stall
  bench below gives the bench other expected values.
* Every counter reads 0 after the first reset of the run, which from a random start also catches a counter without
  a reset, and after the ``rst_n`` pulses of ``resets`` and ``fast``.

Every start-up clear must take 1,024 to 1,070 cycles, counted from the answer to the ``START`` write to the
``STATUS`` read that sees the running state. The clear itself lasts 1,025 cycles, set by the 1,024 words of a ring
bank, and the count adds at most one read of about 30 cycles. All clears in the runs counted 1,039 or 1,040.

When the lanes are made to fall behind the CIC (the second part of ``fast``), every CIC set of the run must either
start a segment or count 16 in ``LOST_CIC``. ``LOST_CIC`` must then be above 0 and a multiple of 16, and with ``N``
CIC sets from the strobes given and ``L`` = ``LOST_CIC`` / 16, ``LANE_BUSY`` must lie within the schedule's count
for ``N - L - 2`` to ``N - L`` segments and ``SET_COUNT`` must follow from the same segments (output set ``q``
completes in segment ``8q + 15``). One set may still wait in the buffer at the stop, and the last segment may be cut
short, which is where the range comes from. Thirty further short runs with strobes 3 cycles apart (a CIC set every
24 cycles, most of them lost) are stopped one cycle later each time, so that some stop falls in the cycle of a loss.
``LOST_CIC`` must stay a multiple of 16 and at most 16 per CIC set. A loss that is still visible in the stopped CIC
must be counted once, not in every idle cycle that follows.

Two captures hold a beat on purpose. In ``waiting`` (workload run) the same beat must be offered in every cycle of
the wait window and none taken, and afterwards the last beat of the capture is held alone in the register slice with
the FIFO empty. ``STATUS`` must then still read flushing with ``FLUSH_DONE`` low, because the flush is done only
once the slice is empty. In ``protect`` (overrun run) a hold-off of 70 sets from the trigger, inside the 120-set
bound, must lose nothing. Its blocks 0 and 1 take 749 stream words, more than the FIFO, the slice and the packer
hold together (515), so coding stops inside block 1. When the ring decides about block 4, block 0 (same ring region)
is coded while blocks 1 and 2 (other regions) still wait. The bench checks the 515-word condition from the decoded
stream.

``rehold`` (drain192 run) makes the ring drop a block while only two blocks are queued. The ring looks for the
region's previous block among the valid queue entries, and an entry is valid when its distance from the head is
below the queue count. In the other captures with a loss, the queue is full behind the stopped FIFO at every
decision, so a wrong distance stays hidden. Here the trigger comes at set 71 with three pre-trigger blocks, and the first
hold-off, from the trigger set to set 270, stops coding inside block 2, so block 6 is dropped. After three free sets
a second hold-off, from set 273 to set 396, stops coding inside block 4 once block 3 is coded, so block 7 is written
with ``L``. When block 8 begins, only blocks 4 and 5 are queued, block 4 at the head in queue entry 0, and block 8
must be dropped. The stop at set 398 falls inside block 8. Block 4 takes entry 0 because entries follow the block
index when nothing was dropped before it. The model's two timing brackets agree for a first hold-off that ends 2 to
11 sets after block 6 begins (set 264) and a release of 2 to 4 sets, and the case takes 25,600 strobes, which is why
the model accepts up to 26,000 for a ring of 256.

A watchdog ends every run with ``BENCH FAIL`` when the test's cycle limit is reached (``+watchdog=N`` sets another
limit). Each error prints an ``ERROR`` line (the first 40 in full), and the last line is ``BENCH PASS`` only when
every check passed.

Runs
----

Each run is one ``+test=NAME`` entry of the bench's list in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 14 46 26 14

   * - run
     - what it does
     - covers
     - clk cycles
   * - ``workload``
     - Sustained acquisition: trigger at set 64 with one pre-trigger block, capture until the stop at set 134,
       then 8,000 cycles stopped with both clocks running. Sixteen different inputs, among them steady DC at
       +half scale (channel 5, the pattern 1110) and -half scale (channel 10), silence, both full-scale patterns,
       random bits and a step. Then a second capture (case ``waiting``) with ``m_axis_tready`` held low from its
       start: trigger at set 127 with two pre-trigger blocks of busy inputs (866 stream words, more than the FIFO
       holds) and a stop at set 130. From 3,000 cycles after the stop, 8,000 cycles are spent stopped with the same
       beat waiting in every cycle. Then ``m_axis_tready`` returns, the last beat is held once more, alone, and the
       whole capture is checked. Prints the throughput, loss and power-window figures.
     - design review 4, 5, 8 and 9; every stream rule
     - 297,057
   * - ``drain64``
     - Drain of 64 pre-trigger samples per channel from real data, with ``m_axis_tready`` held low from the
       trigger set for 30 sets (29,032 cycles with a beat waiting), stop at set 100.
     - requirement's second measured result; design review 8
     - 107,698
   * - ``gap15``
     - Strobes exactly 15 cycles apart, trigger at set 3 with 192 pre-trigger samples, so the history reaches back
       to set -188, and one post-trigger block; the capture ends by its block count.
     - design review 1, 2 and 6
     - 72,975
   * - ``fast``
     - Strobe gaps of 15 and 16 cycles, 15.6 on average, trigger at set 2, one post-trigger block. The set period
       must follow the input (998.4 cycles) with nothing lost. Then a run of 6,000 cycles with strobes 7 cycles
       apart, against the port's minimum of 15. A CIC set comes every 56 cycles while eight segments need 508
       cycles, so the lanes fall behind, and the sets that are overwritten must be counted (15 of 107). An
       ``rst_n`` pulse must clear ``LOST_CIC``. Then thirty short runs with strobes 3 cycles apart, each stopped one
       cycle later than the one before.
     - design review 5; :doc:`spec/datapath` (Set buffer)
     - 129,218
   * - ``drain192``
     - Drain of 192 pre-trigger samples per channel from a ring full of real samples (trigger at set 192),
       strobes 15 cycles apart, stop at set 212. Then a second capture (case ``rehold``) with a trigger at set 71,
       three pre-trigger blocks and ``m_axis_tready`` held low from the trigger set to set 270 and from set 273 to
       396. Blocks 6 and 8 must be dropped, block 7 must carry ``L`` and ``LOST_RING`` must count 1,120 samples
       (block 6 and the 6 sets of block 8 before the stop at set 398).
     - design review 6; :doc:`spec/capture` (Overwrite protection and loss)
     - 603,537
   * - ``overrun``
     - Trigger at set 3 with 192 pre-trigger samples, and ``m_axis_tready`` held low from set 68, while block 3
       is coded, to set 330. Block 3 is done inside the hold-off and coding stops in block 4, so block 8 must be
       dropped, counted in ``LOST_RING`` (1,024) and marked by ``L`` in block 9, and every other block must
       arrive intact. Block 9 is the ninth block written, so its flag goes to block queue entry 0. Stop at set
       390. Then a second capture (case ``protect``), with no reset between: three pre-trigger blocks of busy
       inputs, trigger at set 150, ``m_axis_tready`` held low from the trigger set for 70 sets, stop at set 226.
       Nothing may be dropped, and no header may carry ``L``, so the trigger must have cleared the flag in entry
       0. Then a third capture (case ``dropstop``) with the hold-off from the trigger set (3) to set 330, so that
       blocks 7 and 8 are both dropped, and the stop at set 336 inside block 8. Nothing after block 6 may be
       sent, no block may be short, and ``LOST_RING`` must count block 7 and the 12 sets of block 8 before the
       stop (1,216 samples).
     - design review 7 and 11; :doc:`spec/capture` (Overwrite protection and loss, Stop)
     - 951,430
   * - ``stop``
     - Commands in every state: ``TRIGGER`` and ``STOP`` in idle, ``START`` with ``STOP`` in one write, ``STOP``,
       ``START`` and ``TRIGGER`` during the clear, ``START`` while running, triggers during the flush. Then a
       capture stopped at set 40 with a beat waiting on ``m_axis_tready``, a ``START`` during the flush (held and
       shown in ``STATUS``), a ``STOP`` that cancels it and a second ``START``. After 3,000 more cycles
       ``m_axis_tready`` returns, and the short block, the padded burst and ``tlast`` must follow before the held
       clear begins. A second capture then runs with the ``CONFIG`` written during the first. Then the re-arm
       pair of release 4.0 (below), with ``m_axis_tready`` toggling every cycle.
     - design review 3, 4, 12 and 13; :doc:`spec/control` (Commands that meet a state)
     - 251,649
   * - ``midset``
     - Four captures with triggers at set 3, 0, 350, 600 and 850 cycles after set 2 completed, with 0 to 3
       pre-trigger blocks, stopped at set 9. The third uses the software trigger, with ``TRIG_EN`` low so that the
       ``trig_in`` edge before it must be ignored.
     - design review 2 and 10
     - 66,021
   * - ``resets``
     - Register rules (``ID``, refused accesses, read-back). ``presetn`` alone at its minimum length in each
       ``pclk`` cycle of a transfer, at three phases, while a run goes on. ``rst_n`` alone in mid-burst and a clean
       capture after it. ``rst_n`` alone and both resets together, at their minimum lengths and in either order, in
       each ``clk`` cycle of a transfer (29 offsets), with a ``CONFIG`` write, a ``START`` write or a read in
       flight. After every reset, an access in its first cycle.
     - :doc:`spec/control` (Resets); requirements on resets
     - 98,442
   * - ``resets`` from a random start
     - The same with every third offset, from a random state of every register and memory (below).
     - judging no output before reset
     - 48,613

The cycle counts are those of the RTL. All ten runs together took 5.0 s of simulation in sign-off's bench check
(``signoff run --only design,bench,coverage``) on a loaded machine (Verilator 5.046, RTL with the kit's SRAM models
compiled with ``-DFUNCTIONAL``), well inside the 40 s allowed. The longest run, ``overrun``, took 2.2 s. The
synthesized netlist passed the earlier form of the same runs from three random starts and from all ones. The present
form has not been run on a netlist yet.

Figures
~~~~~~~

====================================  ========  ========  =========================================================
figure                                run       value     rule
====================================  ========  ========  =========================================================
``set_cycles``                        workload  1,005.83  at most 1,006
``lane_busy_pct``                     workload  48.06     484 of 1,006 cycles per set (48.1%)
``lost_samples``                      all       0         must be 0 (``overrun`` prints ``overrun_lost_samples``)
``peak_stall_pct``                    all       0.00      reported
``longest_stall_cycles``              all       0         reported
``holdoff_cycles``                    drain64   29,032    longest wait of a beat on ``m_axis_tready``
``fast_set_cycles``                   fast      998.46    64 x 15.6 = 998.4
``overrun_lost_samples``              overrun   1,024     one block of 16 channels
``dropstop_lost_samples``             overrun   1,216     block 7 and 12 sets of block 8, 16 channels each
``rehold_lost_samples``               drain192  1,120     block 6 and 6 sets of block 8, 16 channels each
``load_start_ns``, ``load_end_ns``    workload            trigger to stop, the loaded window for the power estimate
``idle_start_ns``, ``idle_end_ns``    workload            8,000 cycles stopped, from 500 cycles after ``FLUSH_DONE``
``wait_start_ns``, ``wait_end_ns``    workload            8,000 cycles stopped with a beat waiting on
                                                          ``m_axis_tready``, from 3,000 cycles after the stop
====================================  ========  ========  =========================================================

The wait window is the stopped state of design review 4. Acquisition has stopped, the FIFO is full, blocks still
wait uncoded behind it and the register slice holds a beat that the DMA refuses. Nothing can move until
``m_axis_tready`` returns, so the window shows which gated clocks the core keeps running while it waits. The
first beat of the capture is offered soon after the trigger, about 6,000 cycles before the window opens, and the
bench checks that a beat is offered in every cycle of the window, that it does not change and that none is taken.

Resets
~~~~~~

The transfer that the resets are swept across is a register access to the ``clk`` side, 25 ``clk`` cycles (7
``pclk`` cycles) long with the core running. For ``rst_n`` alone, ``rst_n`` falls 2.3 ns after the ``clk`` edge
that is 0 to 28 cycles after the setup phase began, and the transfer is a ``CONFIG`` write (offsets 0, 4, 8 and
so on), a ``START`` write (offsets 2, 6, 10 and so on) or a read of ``RUN_CYCLES`` (odd offsets). A transfer that
completed before ``rst_n`` fell has been undone by the reset: ``CONFIG`` reads 0, ``STATUS`` reads 0, and a read
returned the running count. Any other transfer is still in flight when ``rst_n`` falls, and the requester keeps
``apb_psel`` and ``apb_penable`` high through the reset. It must be answered only after ``rst_n`` has risen (the
port rule above places this more tightly), and then as a new transfer:

* a ``CONFIG`` write has taken effect, so ``CONFIG`` reads the written value,
* a ``START`` write has been carried out after the reset, so ``STATUS.STATE`` is clearing or running (the bench
  then stops that run),
* a read returns the reset value 0.

Of the 29 offsets, 22 put the transfer in flight (6 ``CONFIG`` writes, 5 ``START`` writes and 11 reads), and the run
fails if any of the three kinds is missing. A write carried out twice after the reset would look the same as one
carried out once for both registers, so "exactly once" rests on the single ``apb_pready`` per transfer and on the
effect being there after the reset. Then ``rst_n`` is pulsed again on an idle bus and a read of ``CONFIG`` starts
in the very cycle it rises. It must read 0 and not be answered before the third ``clk`` edge and the third
``pclk`` edge.

For ``presetn`` alone, the reset falls 3.1, 17.9 or 31.3 ns after each ``pclk`` edge of a ``CONFIG`` write. The
requester holds its request while ``presetn`` is low, then drops it, and starts a read of ``STATUS`` at once. That
read must be answered at the eighth ``pclk`` edge or later (port rules above) and find the core still running, ``CONFIG`` must hold the old or the new
value (the new one if the write had completed), and ``RUN_CYCLES`` must still be counting. Both resets together are
swept like ``rst_n``, with both falling at once or ``presetn`` 20 ns first, and the first access afterwards must
read the ``clk`` reset values.

Random start state
~~~~~~~~~~~~~~~~~~

Verilator randomizes every variable without an initializer, registers and memories of the design included, when a
run gets ``+verilator+rand+reset+2``, and ``+verilator+seed+N`` picks the pattern. The random-start run is
``+test=resets +sweep_step=3 +verilator+rand+reset+2 +verilator+seed+7``. The bench gives its own variables
initial values and asserts both resets 1 ns into the run, before it judges any output. In the four-state simulator
the assertion step below gives the same run the simulator's own random start of ``dut``, with the same seed, and
the bench runs there unchanged.

Four-state reset check
----------------------

``make xcheck`` (``tools/xcheck.sh``, bench ``tb/acq_xcheck_tb.sv``) runs one short capture in the four-state
simulator on the level's own top, ``acq_core``, ``acq_core_deep`` or ``acq_core_fast``, which the bench defines of
the level's design description pick, with ``clk`` at the level's period and ``pclk`` at 40 ns started 3.3 ns off
the ``clk`` grid. Every input is known from time 0. ``rst_n`` rises at 200 ns and ``presetn`` 13 ns later. The bench
then reads ``ID`` (the level's value), sets ``PRETRIG`` to 1, starts, triggers by software after 3,000 running
cycles, stops 6,000 cycles later and waits for idle, and the capture's 512 beats are sent. From the release of
``rst_n`` on, every ``clk`` edge checks ``m_axis_tvalid``, ``m_axis_tlast`` and ``scan_out`` for unknown bits; from
the release of ``presetn`` on, every ``pclk`` edge checks ``apb_pready`` and ``apb_pslverr``, and ``apb_prdata``
whenever ``apb_pready`` is high. The run ends with ``XCHECK PASS`` and the top's name, or with ``XCHECK FAIL``, and
exits nonzero on any unknown output, a missing file, a simulator error or its 2 ms watchdog. It takes under a
second a level, as a step of ``make ci`` and of the own checks of ``make signoff``, on all three levels. The planted
fault ``tlast_no_reset`` (``m_axis_tlast`` without its reset value) stands in each level's sign-off configuration,
and the check fails on it on all three levels. The check runs in functional mode only (``scan_en`` and
``test_mode`` at 0); ``make scan-shift`` runs the chains, also from an unknown start.

Stall benches
-------------

The stall flag does not rise in any run of the list, so two benches of our own make it rise. Both reach inside
the design, which sign-off's bench may not do. ``make stall-bench`` runs them in the four-state simulator
(``tools/stall_bench.sh``) in about 2 s, as a step of ``make ci`` and of the own checks of ``make signoff``. It ends
with ``STALL BENCH PASS`` or with ``STALL BENCH FAIL`` and the runs that failed, and exits nonzero on any miss.

Ring alone
~~~~~~~~~~

``acq_ring_tb`` drives ``acq_ring`` alone and stands in for the sequencer and the control. It offers stage-3
results and holds each one until the ring takes it, with ``lane_en`` low while ``stall`` is high, and it reads the
banks as the compressor does, in at most every other cycle. A model of the bank port, written from
:doc:`spec/capture` (Bank access), follows every cycle. It predicts each read grant and the pairs in both write
buffers, so the stall flag must be high after exactly those edges at which a buffer holds two pairs. A pair taken
into a buffer that already holds two is an error. After a trigger with one pre-trigger block the bench never
takes that block, so the drain lasts to the end and reads keep priority. The bench then runs:

* two results 1 to 6 cycles apart, with reads of bank 0 in every other cycle, in both phases of the reads,
* 600 results, three in four of them back to back, against reads of random banks,
* a read-back of every word written, against the model's copy of the banks, which shows that no result was
  refused or lost.

Two results 1 or 2 cycles apart raised the stall in both read phases, 3 cycles apart in one of them, and 4 to 6
cycles apart in neither, which agrees with a buffer that empties in at most four cycles during a drain.

====  =======  =================  ============  =======  ===========  ============
seed  results  offers held by     stall cycles  longest  stall rises  words read
               the stall                                              back
====  =======  =================  ============  =======  ===========  ============
1     652      389                500           2        497          1,312
2     652      358                478           2        475          1,312
====  =======  =================  ============  =======  ===========  ============

Every rise came during the drain and fell again, and the buffers never held more than two pairs.

Forced stall in the core
~~~~~~~~~~~~~~~~~~~~~~~~

``acq_stall_tb`` wraps ``acq_core_tb`` and runs its ``stall`` test, one capture of case ``stall`` (one pre-trigger
block, trigger at set 64, stop at set 96). While the core is running, it forces the net between the ring and the
control high in bursts of 1 to 4 cycles, seeded by ``+seed``. A burst starts at a random cycle, and one start in
three is aimed at a stage-3 result. One burst in three is followed by another after 0, 1 or 2 free cycles, and a
gap of 0 joins the two into one longer stall. Between bursts the net is forced low and it is released when the
run ends, because a simulator may merge the net with the ring's register, which would then keep a released value
until its gated clock loads it again. The ring's own flag must stay low all through the capture.

The random bursts are held to 24 stall cycles in any 126 and 40 in any 1,006, inside the margin of
:doc:`spec/schedule` (Stall margin), so that no CIC set is lost. Windows 20 and 70 of ``STALL_PEAK`` (counted from
the first running cycle) are probes. Each gets 4 stall cycles at either end and 44 between them, and no other stall
within 150 cycles of its ends, so ``STALL_PEAK`` must read 52. A window that started one cycle early or late would
miss one end of a probe and read 48.

The checks are these:

* Every check of ``acq_core_tb`` still holds: every beat and decoded sample equals the model, ``LOST_CIC`` and
  ``LOST_RING`` are 0, and ``LANE_BUSY``, ``SET_COUNT`` and the set rate lie within their bounds.
* ``STALL_CYCLES``, ``STALL_PEAK`` and ``STALL_LONGEST`` read over APB equal the counts of the forced pattern: the
  running cycles with the flag high, the most of them in one of the consecutive 1,006-cycle windows, and the
  longest unbroken run.
* At every edge after a cycle with the flag high, neither the lane clock nor the clock pin of either history
  macro rises, and every register of the four lanes, the sequencer's outputs and step state, and the pin
  registers and read data of both macros keep their values. At every edge after a running cycle with the flag
  low, these clocks rise once.
* The bursts must have started at least once on a stage-3 result, a set take, a history write, a first tap and a
  last tap, and the frozen edges while running must equal the forced cycles.

====  ======  ============  ============  ==========  =======  =========================================
seed  bursts  back to back  stall cycles  peak        longest  bursts starting on a stage-3 result, set
              (joined)                                         take, history write, first tap, last tap
====  ======  ============  ============  ==========  =======  =========================================
1     1,537   287 (102)     3,552         52 (5.17%)  11       103, 11, 78, 46, 45
2     1,572   318 (104)     3,587         52          10       78, 11, 88, 51, 61
3     1,581   288 (94)      3,576         52          10       102, 9, 74, 41, 60
====  ======  ============  ============  ==========  =======  =========================================

Every run passed with nothing lost and every sample equal to the model. The same bench also passed in Verilator
with seed 1, in a copy of the project that listed it as an extra bench of sign-off's coverage check (below).

Assertions
----------

Sign-off's bench check builds the bench without the RTL's assertions. ``make assert-bench``
(``tools/assert_bench.sh``, a step of ``make ci``) builds the same top and files that ``design.json`` lists in the
four-state simulator, which keeps assertions on, and runs every run of the list with the same plusargs and
``+period_ns``. The random-start run gets the simulator's own random start of ``dut`` with the same seed. A run
fails on a failed assertion, on a simulator error, or when its last line is not ``BENCH PASS``, and the step ends
with ``ASSERT BENCH PASS`` or ``ASSERT BENCH FAIL``. All ten runs passed with assertions on, in 7.9 s.

Clock gate assertions
~~~~~~~~~~~~~~~~~~~~~

Each register-level gate of release 1.1 has a hold assertion for every register behind it (the register equals
its value of the previous cycle after a cycle in which the gate's enable, reset term included, was low; compared
with ``===`` because registers without a reset are unknown until their first load), and a load assertion for
every condition still written in its group's ``always`` block (the condition implies the enable). The hold
assertions first failed at the edge that ends a reset: the gate was open in reset and the attempt started with the
current value of the reset, so the antecedent now carries the reset term. All ten runs pass with them in
``make assert-bench``.

The gates replace the hold multiplexers, so a gate forced open would load its registers in cycles where they
held before, and the ten runs are not run with gates forced open. The load assertions take that role. The planted
fault ``gate_counter_clear`` removes ``counter_clear`` from the enable of ``RUN_CYCLES`` alone and keeps the
body's clear branch. With it every run of ``make assert-bench`` fails at the load assertion
(``counter_clear |-> run_cycles_load``), five runs of the locked bench fail on their own at the second capture
(``RUN_CYCLES 267873``, where the bench saw 131,888 to 132,288), and sign-off's bench check failed on the same
assertion in the run that tried it. A copy of release 1.0's ``acq_ctrl`` run in lock step beside the gated one
over all ten runs and three stall seeds matched in every register and output in every cycle (a scratch run, not a
committed test).

Results
-------

All ten runs pass in Verilator, the random-start run included, which also passes from seeds 1 to 12. The same ten
runs pass in the four-state simulator on the RTL with assertions on (``make assert-bench``), with the same cycle
counts. The random-start run, which earlier stopped at an assertion of the CIC at seed 7, now passes.

Sign-off's coverage check reached 99.3% of the RTL's lines and 98.1% of its branches. Its mutant check was run on
three draws:

=====  ======================  ==========================  ====================================================
draw   all modules             control logic               survivors
=====  ======================  ==========================  ====================================================
1      27 of 30 (2 proved      19 of 20 (1 proved          2, 20, 25 (all), 92 (control)
       equivalent)             equivalent)
2      29 of 30                16 of 20 (1 set aside)      4 (all), 102, 107, 109, 110 (control)
3      27 of 30 (2 proved      15 of 20 (2 proved          12, 17, 18 (all), 95, 98, 102, 103, 105 (control)
       equivalent)             equivalent)
=====  ======================  ==========================  ====================================================

Draw 1 is sign-off's default, and draws 2 and 3 are ``--seed 2`` and ``--seed 3``. Draw 1 was run again after the
``dropstop`` capture and the stall benches were added (``signoff run --only lock,design,bench,coverage,mutants``),
with the same result, since sign-off's mutant check counts only the bench of ``design.json``. Draws 2 and 3 were not
run again. The checks added for these draws caught seven mutants that had survived: 106 of draw 1 (sets taken
without their segment, by ``fast``), 97 and 108 of draw 2 (flush done with a beat in the slice, a queued block of
another region taken as blocking, by the workload's held last beat and by ``protect``), and 15, 90, 108 and 109 of
draw 3 (the APB reset synchronizer bypassed, a history clear that ends 500 cycles late, ``LOST_CIC`` without a
reset, a loss counted in every cycle while the CIC is stopped). Before them, draw 3 failed the control bar with 13
of 20. In draw 2, sign-off now sets mutant 100 aside (codes taken in any packer state) and draws 110 in its place.
The survivors that remain are explained under Weaknesses.

On the RTL of release 1.1 the default draw kills 26 of 30 in all modules and 19 of 20 in the control logic
(sign-off record run of release 1.1). Survivors 4, 26 and 27 are the changes of 1.0's 2, 25 and 20 (FIFO level
bit 3, code mask bit 29, FIFO macro enable). Survivors 3 (``u_seq.tap_pipe[1]`` stuck at 1) and 100 (the event
term of ``u_ctrl.peak_load`` stuck at 1) are new, and both only open a register-level gate in more cycles, where
the registers behind it load the values that they already hold, so they change power and nothing at a port. The
RTL now asserts that the tap strobe marks taps only and that the peak gate opens only for a clear, a stall tick or
a window start. Sign-off's mutant check runs its mutated design without the RTL's assertions, so the two still
survive there. The same two changes planted by hand (faults ``tap_strobe_stuck`` and ``peak_gate_wide``) fail
all ten runs of ``make assert-bench`` at those assertions. Draws 2 and 3 were not run on release 1.1.

To see the bench fail, we ran it on faulty copies of the core in a scratch folder. Each either wraps the real core
and changes one thing at its ports, or changes one line of a copy of the RTL:

=====================================================  ==============================================================
fault                                                  outcome
=====================================================  ==============================================================
bit 17 of beat 300 flipped                             ``BENCH FAIL``, 36 errors, first: channel 14 set 31 is -560697,
                                                       the model gives -560699
``SET_COUNT`` reads one high                           ``BENCH FAIL``, 11 errors, first: ``SET_COUNT`` reached 64
                                                       before its last set could complete
a 50,000-cycle watchdog on ``drain64``                 ``BENCH FAIL``, the watchdog
``rst_n`` no longer resets the ``pclk`` half of the    ``resets``: ``BENCH FAIL``, 101 errors, first: the access
handshake (the earlier design)                         after ``rst_n`` in mid-burst answered at ``pclk`` edge 6.
                                                       Also ``apb_pready`` high 72.7 ns after ``rst_n`` fell,
                                                       transfers in flight answered in the reset, a ``CONFIG``
                                                       write lost and a ``START`` not carried out.
``LOST_CIC`` always reads 0                            ``fast``: 33 errors, first: ``LOST_CIC`` 0 after 107 CIC sets
                                                       56 cycles apart
a beat refused for 2,000 cycles is withdrawn           workload: the beat dropped before it was taken, and no beat
                                                       offered in the 8,000 cycles of the wait window
flush done while the slice still holds a beat          workload: ``STATUS`` 0x60 with 1,023 of 1,024 beats taken and
                                                       the last one held
queue entry 1 always taken as blocking the region      ``overrun``: beat 1,613 of ``protect`` is a fill header, the
                                                       model sends block 4
``LOST_CIC`` counts a loss in every stopped cycle      ``fast``: stop sweep runs 24 and 25, ``LOST_CIC`` 2,432 after
                                                       123 strobes
=====================================================  ==============================================================

The own benches were run the same way on a copy of the project with one patch from ``tests/faults`` applied. Each
patch is also a ``[[fault]]`` entry of ``signoff/acq_core.toml``, with the make target and the text it must print,
and the clean copy passed both targets.

==========================  =====================  ================================================================
fault                       target                 outcome
==========================  =====================  ================================================================
``stall_flag_stuck_low``    ``make stall-bench``   The ring's flag never rises. Ring bench, both seeds: stall 0 in
                                                   cycle 1159 with two pairs in each buffer, then a failed
                                                   assertion of ``acq_ring_bank`` on a third pair. The core runs
                                                   pass, because they force the flag.
``stall_window_length``     ``make stall-bench``   ``STALL_PEAK`` windows of 1,007 cycles. Core bench, every seed:
                                                   ``STALL_PEAK`` 48 where 52 is expected, with ``STALL_CYCLES``
                                                   and ``STALL_LONGEST`` right.
``stall_no_freeze``         ``make stall-bench``   The flag no longer stops the lane clock. Core bench, every seed:
                                                   lane and macro clock edges at the edge after the flag.
``assertion_condition``     ``make assert-bench``  An assertion of ``acq_ring`` (line 352) asks for the flag high
                                                   while the capture side rests. All ten runs fail at it.
``gate_counter_clear``      ``make assert-bench``  The gate of ``RUN_CYCLES`` no longer opens for ``counter_clear``.
                                                   All ten runs fail at the load assertion of that gate.
``tap_strobe_stuck``        ``make assert-bench``  The tap strobe to the lanes is high in every cycle. All ten runs
                                                   fail at the sequencer's tap assertion.
``peak_gate_wide``          ``make assert-bench``  The stall window's gate opens in every running cycle. All ten
                                                   runs fail at that gate's event assertion.
==========================  =====================  ================================================================

Sign-off's own mutants showed the other new checks failing: the first access after ``presetn`` answered at the
fifth ``pclk`` edge (draw 3, mutant 15), counters not all 0 after the first reset (draw 3, mutant 108), and a
start-up clear of 1,533 cycles (draw 3, mutant 90).

Release 1.2 bench
-----------------

Release 1.2 adds ``CONFIG.TRIG_FALL``. In release 1.2 the bench change was part of the ECO's patch to a copy of
the sources. Since release 2.0 it is in ``tb/`` and the two new cases in ``tests/cases``, and the twelve runs below
pass on the trunk's standard core unchanged in what they check. In releases 2.0 and 2.1 the reset and register
checks expected ``ID`` = ``0x4B46_0102``, and the reserved-bit test of ``CONFIG`` set each of bits 15:4 in turn,
which had to be refused with ``CONFIG`` unchanged, while ``0x5432_0009`` (bit 3 set) was accepted and read back.
The reset sweeps write ``TRIG_FALL`` before each idle-bus reset, so that its return to 0 after ``rst_n`` is
checked.

.. list-table::
   :header-rows: 1
   :widths: 14 60 12 14

   * - run
     - what it does
     - case
     - clk cycles
   * - ``edges``
     - Two captures, each compared with the model beat for beat. In the first (``TRIG_FALL`` = 1) a rising edge
       at set 1 must be ignored, ``TRIG_FALL`` is changed to 0 and back while ``trig_in`` is held high with no
       trigger and ``CONFIG`` read back each time, a falling edge at set 3 triggers, and edges two sets later are
       ignored. In the second (``TRIG_FALL`` = 0) ``trig_in`` is raised while idle, its falling edge at set 1 is
       ignored, ``TRIG_FALL`` is changed while it is held low with no trigger, and a rising edge at set 3 triggers.
     - ``falling``, ``rising``
     - 30,146
   * - ``edgewrite``
     - ``TRIG_FALL`` written in the cycle of a ``trig_in`` edge. The bench knows the edge W of ``clk`` that loads
       ``CONFIG``, the fourth after the ``pclk`` edge that ends the setup phase (two synchronizer stages, one cycle
       to copy the request and one to carry out the write). A change of ``trig_in`` sampled at W is judged under
       the new value, and one sampled at W-1 under the old one. All eight combinations are run (0 to 1 and 1 to 0,
       rising and falling, sampled at W and at W-1): four must give no trigger, checked in ``STATUS``, and four
       trigger at set 2, each capture compared with the model.
     - ``edgewrite``
     - 46,661

In release 1.2 all twelve runs took 16.4 s together in sign-off's bench check on the patched copy, against 40 s
allowed. The new checks were seen to fail on these faulty copies of the patched RTL, made in a scratch folder:

===========================================================  ======================================================
fault                                                        outcome
===========================================================  ======================================================
the 1.1 edge (``trig_sample & ~trig_previous``)              ``edges`` and ``edgewrite`` fail: ``STATUS``, a
                                                             64-beat stream difference, the wrong trigger set
the whole 1.1 ``acq_ctrl``                                   all twelve runs fail on ``ID``, ``edges`` also on the
                                                             refusal and read-back of bit 3
``TRIG_FALL`` acting one cycle late                          ``edgewrite`` trials sampled at W and their streams
the write data used as the select one cycle early            ``edgewrite`` trials sampled at W-1
the select on ``trig_sample`` alone                          ``edges``: a trigger while ``trig_in`` is held, and
                                                             ``edgewrite``
bit 4 not refused, bit 3 missing from the read-back, the     both ``resets`` runs (``edges`` too for the read-back)
reset of ``TRIG_FALL`` removed
``ID`` left at ``0x4B46_0100``                               all twelve runs
a changed settings file of a 1.2 case, ``cfg_trig_fall`` 2    ``gen_cases --check`` fails
===========================================================  ======================================================

Sign-off's coverage and mutant checks on the 1.2 patched RTL (its configuration ``signoff/acq_core_eco.toml``): 99.1% of lines and
98.2% of branches. The default draw catches 26 of 30 in all modules and 19 of 20 in control logic. No mutant of that
draw falls in the new logic, so the faults above stand in for it. The survivors are the same changes as those of
release 1.1 listed under Results. The four-state simulator runs all twelve runs with assertions on (``make
assert-bench``), and the X check and stall benches pass on the copy as well.

On the trunk's standard core the default draw catches 26 of 30 in all modules and 18 of 20 in control logic.
Survivors 3, 4, 26 and 27 (all) and 101 (control) are release 1.1's changes listed under Results (101 is the peak
gate's event term, 100 there), and 95 (control) is not traced here. Mutant 29 survived the list until ``rehold``
was added. It sets bit 1 of queue entry 0's distance from the head, so that entry counts as valid at distance 0
only with three or more blocks queued. The change acts on entry 0 alone, so the case puts the head block there: it
triggers at set 71, and its first drop is block 6, whose region's previous block is block 2. With the mutant,
block 8 is written over block 4 while block 4 still waits to be coded, and the drain192 run fails with
``rehold: channel 9 set 136 (block 4 sample 0) is 2551617, the model gives -2551162`` and ``LOST_RING`` 1,024
against 1,120.

The twelve runs of the standard list were timed by sign-off's bench check (Verilator 5.046) on a machine with a
load of about 4. An earlier check of the same runs at a load of about 5 took 23.0 s. All twelve also pass in the
four-state simulator with assertions on (``make assert-bench``), in 38.9 s.

==============================  ==========  ========
run                             clk cycles  time
==============================  ==========  ========
``workload``                    297,057     2.0 s
``drain64``                     107,698     1.2 s
``gap15``                       72,975      0.8 s
``fast``                        129,218     1.0 s
``drain192`` with ``rehold``    603,537     4.5 s
``overrun``                     892,126     6.5 s
``stop``                        66,141      0.7 s
``midset``                      66,021      0.7 s
``resets``                      98,759      1.1 s
``resets``, random start        48,934      0.4 s
``edges``                       30,146      0.2 s
``edgewrite``                   46,661      0.6 s
total                                       19.7 s
==============================  ==========  ========

Deep-memory core
----------------

One bench serves both cores. ``design_deep.json`` gives its bench the define ``ACQ_CORE_DEEP``, which makes
``dut`` an ``acq_core_deep`` and sets the bench's ring depth (512), the expected ``ID`` (``0x4B46_0183``) and the
case folder (``tests/cases/deep``). The design stands once, as ``dut``, and no parameter is overridden. Every deep
case gives ``ring_depth`` 512, which the model writes at address 0x1A of its settings file, and the bench fails a
case whose depth is not its own, so a case always runs on the core it was written for. The model takes the depth as
a parameter: block ``j`` is checked against block ``j-8``, and the dropped blocks, the ``L`` marks and
``LOST_RING`` of a deep case follow from it. The model does not cover the start-up clear, whose length the bench
checks in every start (2,048 to 2,094 cycles in the deep core, against 1,024 to 1,070).

Where the depth shows, the deep list differs from the standard one:

* The register checks expect ``ID`` = ``0x4B46_0183``, refuse a write of each of ``CONFIG`` bits 15:6 in turn with
  ``CONFIG`` unchanged, and read back ``0x5432_0039`` with ``PRETRIG_HIGH`` and ``TRIG_BOTH`` set. On the standard
  core bit 4 is among the refused bits.
* Every ``CONFIG`` write carries bit 2 of the pre-trigger length in ``PRETRIG_HIGH``. ``gap15`` and the capture of
  ``resets`` use seven pre-trigger blocks, so their history reaches about 445 sets before the start and reads ring
  positions that only the clear has written. In ``resets`` from a random start this shows a clear that misses the
  upper half of a bank. The four ``midset`` captures use 3 to 6 blocks, and ``fast`` uses three pre-trigger and two
  post-trigger blocks, so that block 4 must be written although blocks 0 to 7 of the ring's regions have no
  predecessor.
* ``drain448`` and ``holdoff`` stand in place of ``drain192`` and ``overrun``.

``drain448`` triggers at set 540 with seven pre-trigger blocks, so the history of sets 93 to 540 runs across ring
position 511 in a ring that has wrapped. Sixteen sines of 36 to 45 kHz at 0.8 of full scale give channel blocks of
27 words, 432 words per block index.
``m_axis_tready`` is held low from the trigger set for 120 sets, exactly the bound at seven blocks, and the stop at
set 676 falls in block 9, the first block that the hold-off puts at risk. Nothing may be lost: block 9 must be
written, ``LOST_RING`` and ``LOST_CIC`` must be 0, and every beat must be the model's. The longest wait of a beat
was 114,095 cycles, ``peak_stall_pct`` 0.00 and ``longest_stall_cycles`` 0. The model's two timing brackets agree
for hold-offs of up to 121 sets and again from 129 sets on, where block 9 is dropped. Between them the decision at
block 9's first set falls while block 1 is still being coded, so the generator refuses such a hold-off.

``holdoff`` drops two blocks in one capture and then runs a second capture without a reset. The block queue has one
entry per ring region, and a block's loss flag stays in its entry after the block is coded, until the next trigger
clears it. Block ``j`` takes entry ``j - d`` mod 8 when ``d`` blocks were dropped before it, so we place the two
losses so that the marked blocks land in entries 6 and 0.

The first capture triggers at set 63 with seven pre-trigger blocks, so blocks 0 to 5 hold the zeros of the
start-up clear (48 words each). Until set 191 the even channels carry sines of 0.2 of full scale at 1.0 to 2.4 kHz
and the odd ones a DC of half scale. That gives 322 words in block 6, where the filters start, and about 158 in
blocks 7 and 8. From set 192 on every channel carries a sine of 0.8 at 36 to 45 kHz (416 to 432 words a block).
``m_axis_tready`` is held low from the trigger set to set 516, 453 sets and far past the bound, so coding stops
inside block 6. Block 6 still waits in entry 6 when block 14 (sets 512 to 575) needs its ring positions, and block
14 is dropped. After two sets with the stream free, a second hold-off to set 708 stops coding inside block 9, and
block 17 is dropped as well. Blocks 15 and 18 carry ``L`` in all 16 headers and go to entries 6 and 0, and the stop
at set 770 cuts block 18 to 2 samples. ``LOST_RING`` must be 2,048, and every beat must be the model's. The model's
two timing brackets agree on the two drops for a first hold-off that ends anywhere from set 514 to 518 and a
release of 1 to 4 sets between the hold-offs. The case takes 49,408 strobes, which is why the model accepts up to
50,000 for a ring of 512.

The second capture (``holdoff2``) follows with no reset between, triggers at set 3 with seven pre-trigger blocks and
stops at set 10. Its trigger must clear every loss flag of the queue, so no header may carry ``L``. Note that a
reset would hide a stale flag in entry 0, because that entry is written while ``rst_n`` is low.

==============  =======================================================  ==========  ========
run             differs from the standard run                            clk cycles  time
==============  =======================================================  ==========  ========
``workload``    depth only (and the deep ``waiting`` case)               299,167     3.5 s
``drain64``     depth only                                               108,736     1.3 s
``gap15``       seven pre-trigger blocks                                 74,985      0.8 s
``fast``        three pre-trigger and two post-trigger blocks            225,577     2.5 s
``drain448``    in place of ``drain192``                                 676,295     8.4 s
``holdoff``     in place of ``overrun``, two drops and a second capture  783,360     5.9 s
``stop``        depth only                                               69,329      0.8 s
``midset``      3 to 6 pre-trigger blocks                                115,480     1.1 s
``resets``      seven pre-trigger blocks after ``rst_n``, ``ID``,        191,290     2.3 s
                ``PRETRIG_HIGH`` and bits 15:5
``resets``,     the same from a random start                             99,809      1.2 s
random start
``edges``       depth only                                               32,350      0.3 s
``edgewrite``   depth only                                               51,011      0.6 s
==============  =======================================================  ==========  ========

The table is that of release 2.0. Release 3.0 adds the ``TRIG_BOTH`` checks to ``resets``, ``edges`` and
``edgewrite`` (Both-edge trigger, below), and the refused bits are then 15:6.

The times are walltimes of sign-off's bench check (Verilator 5.046) on a loaded machine. The twelve deep runs took
30.9 s together, against 40 s allowed, and 21.7 s on a quieter machine. We timed the list on the first RTL of the
deep core before its two long cases were fixed. ``holdoff`` was timed again after it took its two drops and its
second capture, when the twelve runs took 26.4 s together on a machine with a load of about 17.

Sign-off's mutant check repeats these runs under each mutant while the other core is signed off beside it. In the
release 2.0 record and release runs (both cores side by side) the lists took 30.4 and 33.0 s (standard) and 39.7
and 53.4 s (deep) in sign-off's bench check, so on a machine loaded as in a release the deep list is over the 40 s
that sign-off's guide asks of all runs together. The slowest single runs were ``overrun`` (8.0 and 11.5 s) and
``drain448`` and ``holdoff`` (11.4 and 14.0 s), and the slowest run under a mutant took 22.7 s (deep ``holdoff``,
mutant 100, record run) and 21.2 s (standard ``overrun``, mutant 26, release run). In part 1 a ``holdoff`` run under
a mutant took 30.2 s and came within about 3 s of the check's time-out for one run. Both sign-off configurations now
set ``patience = 3``, which triples every time-out. Since the 30.2 s run did not time out, the tripled time-out is
over 90 s, about four times the slowest run measured; no run was shortened, and what each checks is unchanged (``runs/release_2_0.rst``). Sign-off does not print the time-out, and
we have not measured it.

Sign-off's default mutant draw on the deep core catches 27 of 30 in all modules and 18 of 20 in control logic.
``holdoff`` catches two changes of the block queue that had survived it. Mutant 18 moves the trigger's clear of
entry 0's loss flag to entry 4, and the second capture then fails with ``holdoff2: channel 0 block 0 has L = 1``.
Mutant 103 never sees entry 6 as valid, so block 14 is written over block 6 while block 6 is still being coded, and
the first capture fails with ``holdoff: channel 11 set 0 (block 6 sample 0) is -2746701, the model gives 0`` and
``LOST_RING`` 1,024 against 2,048. Survivors 1, 16, 20 (all) and 98 (control) are not traced here.

Survivor 91 (``rtl/acq_ring.sv`` 333, ``queue_count != 0`` stuck at 1 in ``read_first``) cannot show at the ports.
``read_first`` acts only through ``read_grant``, which needs a compressor read. The compressor reads only between
the packer's ``START`` and the last code of a channel, and the packer leaves ``IDLE`` only with ``block_ready``,
which needs a queued block. That block leaves the queue with ``block_done``, in the packer's ``PAD`` state of
channel 15, when the compressor is idle again. The clear and the trigger, which also set the count, come only while
the packer is idle. So the count is never 0 while a read waits, and the stuck term changes nothing. A scratch copy
of the RTL that asserts this passed all twelve deep runs in Verilator with assertions on, and the inverted assertion
failed at once.

Both-edge trigger
-----------------

``CONFIG.TRIG_BOTH`` came in release 2.2 on the standard core, as a patch to a copy of the sources. Since release
3.0 it is in ``tb/``, the model and the case generator, and both cores run it. Each list keeps its twelve runs,
sign-off's maximum, and the new checks go into ``edges``, ``edgewrite`` and both ``resets`` runs. The nine cases are
in ``tests/cases``, and their copies at ring depth 512 in ``tests/cases/deep``. ``make model-checks`` runs the
model's self-test of the event formula, the worked cases of a write that meets an edge and the register view of
both cores (it fails on a deep ``ID`` of ``0x4B46_0182`` or on bit 5 refused there), and ``scripts/gen_cases.py
--check`` over both case folders.

The model judges every ``TRIG_BOTH`` trial. A case lists trials in order: a ``CONFIG`` write with ``trig_in`` held,
a write that meets a change of ``trig_in`` sampled at W (``same``) or at W-1 (``before``), placed as in
``edgewrite`` above, or a change of ``trig_in`` alone. The model applies the event formula under the values that
judge each change, refuses a case in which any trial but the last triggers, and writes each outcome into the
settings file, with the core's ``ID`` and the ``CONFIG`` bits whose write is refused. The bench carries out the
trials, reads ``CONFIG`` back after every write, checks ``STATUS`` against the model's outcome after every trial,
and compares each capture with the model's stream beat for beat. Two sets after the trigger both edges of
``trig_in`` must be ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 56 14 16

   * - run
     - checks of ``TRIG_BOTH``
     - cases
     - clk cycles, standard and deep
   * - ``resets``, both
     - The register checks expect ``ID`` = ``0x4B46_0103`` (deep ``0x4B46_0183``) and check it and the refused
       bits against the model's register view (case ``registers``). Each refused ``CONFIG`` bit (4 and 15:6, deep
       15:6) is written in turn on top of ``0x5432_0029`` (deep ``0x5432_0039``, with ``PRETRIG_HIGH``) and must be
       refused with ``CONFIG`` unchanged, and that word is then accepted and read back. ``TRIG_BOTH`` is set in
       every ``CONFIG`` write before a reset: before each idle-bus reset (with ``TRIG_FALL``), in the write in
       flight at ``rst_n``, in the captures reset in mid-burst and in the sweeps, and in the writes around
       ``presetn``, which must keep it. ``CONFIG`` must read 0 after every ``rst_n``, from a random start too.
     - ``registers``
     - 98,751 and 48,880; 191,257 and 99,772
   * - ``edges``
     - Four more captures, triggered at set 3 by a rising and by a falling edge with ``TRIG_BOTH`` = 1, each under
       ``TRIG_FALL`` = 0 and 1. Before the trigger, ``TRIG_BOTH`` is written 0 to 1 and 1 to 0 while ``trig_in`` is
       held low and while it is held high with no trigger, and in two of them the edge that ``TRIG_FALL`` does not
       select is ignored with ``TRIG_BOTH`` = 0.
     - ``both_rising0``, ``both_falling0``, ``both_rising1``, ``both_falling1``
     - 88,881; 95,460
   * - ``edgewrite``
     - Four more captures. ``TRIG_BOTH`` is written 0 to 1 and 1 to 0 in the cycle of a rising and of a falling edge
       (sampled at W) and one cycle after it (sampled at W-1), each of the eight once, always on the edge that
       ``TRIG_FALL`` does not select, so that ``TRIG_BOTH`` decides. Four give no trigger, and four trigger at set
       3. Between them ``TRIG_FALL`` is written with ``trig_in`` held. The deep ``write_same_rising`` starts with
       four pre-trigger blocks, so the write that triggers sets ``PRETRIG_HIGH`` and ``TRIG_BOTH`` together
       (``0x0000_003C``, the worked case of :doc:`spec/control`), and its capture of 80 blocks is compared with the
       model.
     - ``write_before_rising``, ``write_before_falling``, ``write_same_falling``, ``write_same_rising``
     - 105,396; 122,624

The edge captures wait up to 30,000 cycles for the flush after the stop. 20,000 were too few for the deep capture
with six pre-trigger blocks that we tried first, and the watchdog of ``edgewrite`` is 150,000 cycles.

Run times
~~~~~~~~~

We timed both lists with sign-off's bench check (``signoff run --only lock,design,bench``, Verilator 5.046) on the
3.0 RTL. The machine was never quiet, because layout runs of about 16 threads went on beside ours on its 15 cores.
``lock`` found no locked copy beside the working folder and was not applicable.

==========================================  =========================  =========================
figure                                      standard list              deep list
==========================================  =========================  =========================
twelve runs, each list alone, load 4 to 5   20.3 s; ``overrun`` 6.3    21.6 s; ``holdoff`` 5.7
twelve runs, both lists side by side,       25.7 s; ``overrun`` 8.1    26.2 s; ``holdoff`` 6.1
load 9 to 12
whole bench check, build included, alone    43 s                       38 s
whole bench check, side by side             42 s                       42 s
``edges`` and ``edgewrite``, alone          0.6 and 0.8 s              0.9 and 1.3 s
==========================================  =========================  =========================

The check builds the bench for about 29 s and then runs the twelve runs at once, so its own time is mostly the
build. The sum of the twelve runs stays within the 40 s that sign-off's guide asks of them. A release run on both
layouts has not been timed yet.

Results on both cores
~~~~~~~~~~~~~~~~~~~~~

All twelve runs of each list pass in Verilator and in the four-state simulator with assertions on (``make
assert-bench``, 52.5 s standard and 57.4 s deep), and the stall benches pass on both cores (``make stall-bench``).
Sign-off's faults of the ``TRIG_BOTH`` logic patch ``rtl/acq_ctrl.sv`` and stand in both configurations, and the
bench catches every one on both cores (``signoff run --only faults``: 11 of 11 on ``acq_core``, 4 of 4 on
``acq_core_deep``):

=====================================  ===================================================  ==========================
fault                                  first failing check                                  runs that fail, both cores
=====================================  ===================================================  ==========================
``TRIG_BOTH`` ignored                  ``both_falling0``: no trigger on the falling         ``edges``, ``edgewrite``
                                       edge with ``TRIG_BOTH`` = 1
``TRIG_BOTH`` one cycle late           ``write_same_falling``: a trigger where the          ``edgewrite``
                                       write at W clears ``TRIG_BOTH``
bit 5 missing from the read answer     ``CONFIG`` reads ``0x5432_0009``, written            both ``resets``,
                                       ``0x5432_0029`` (deep ``0x5432_0019`` and            ``edges``, ``edgewrite``
                                       ``0x5432_0039``)
``TRIG_BOTH`` not reset by ``rst_n``   ``CONFIG`` reads ``0x0000_0020`` after ``rst_n``     both ``resets``
=====================================  ===================================================  ==========================

Sign-off's coverage and mutant checks (``signoff run --only coverage,mutants``, both cores side by side):

================================  ======================================  ======================================
figure                            ``acq_core``                            ``acq_core_deep``
================================  ======================================  ======================================
lines                             99.1% (1,125 of 1,135)                  99.1% (1,139 of 1,149)
branches                          98.2% (429 of 437)                      98.2% (432 of 440)
mutants, all modules              26 of 30 (1 set aside)                  27 of 30 (1 proved equivalent)
mutants, control logic            18 of 20                                18 of 20 (2 proved equivalent, 1 set
                                                                          aside)
survivors                         3, 4, 26, 27 (all), 95, 101 (control)   1, 16, 20 (all), 91, 98 (control)
================================  ======================================  ======================================

The survivors are those of release 2.2 on the standard core and of release 2.0 on the deep one (91 cannot show at
the ports, Deep-memory core above). No mutant of either draw falls in the ``TRIG_BOTH`` logic, so the faults above
stand in for it. The lines and branches not reached are the stall counters' (the stall flag never rises in
sign-off's bench) and the test-mode arm of the reset synchronizer.

Release 4.0 tests before the lock
---------------------------------

The speed grade ``acq_core_fast`` will change the RTL after the bench is locked. The ring banks will be read in two
cycles at the standard depth as well, the ring banks and the output FIFO get registers at their input pins, and the
register slice is arranged so that ``m_axis_tready`` reaches only registers and a data select. We added the checks
below for those changes before the lock. Like the others they judge what comes out of the ports and the registers,
so they hold whatever cycle timing the new RTL has. ``design_fast.json`` runs the standard list at 7.76 ns, and
each list keeps its twelve runs, so the new captures went into the ``stop`` run.

Where bank accesses meet
~~~~~~~~~~~~~~~~~~~~~~~~

A bank port serves the clear, one read or one write in each cycle (:doc:`spec/capture`, Bank access). From the RTL
and the specification, accesses of one bank come next to each other in these ways:

* A read and a write at neighbouring edges. The compressor reads in at most every other cycle, and a stage-3 pair
  that arrives while it reads is written in the free cycles. During a drain the read goes first, so read, write
  and read fall on three edges in a row. Outside a drain the write goes first and the read waits.
* Reads that resume among writes. A hold-off of ``m_axis_tready`` fills the FIFO, the second pass waits for room
  while the ring goes on writing, and its reads start again between writes when the FIFO drains.
* One word read and written at neighbouring edges. With an even trigger set every block starts at an odd ring
  position, so the last word of a block also holds the first sample of the next, which the ring may be writing.
  Whether the two come within an edge of each other depends on the cycle timing of the schedule, and no case can
  aim at it without relying on today's timing.
* A clear after reads or writes. The clear begins only after ``flush_done``, so it never meets a read or a write
  at the next edge. A start written during the flush of a capture whose stream ends on a burst boundary brings it
  closest: no fill block follows the last block, and the clear begins 15 cycles after the last read of bank 1. A
  clear after writes needs a stop and a start on the register port, so it comes about 50 cycles after the last
  write at the closest, in the short runs of ``fast``. After a clear the first write waits for the first stage-3
  result, at least 750 cycles.
* No input at the ports raises the stall flag. Stage-3 pairs arrive at least 240 cycles apart with 15-cycle strobe
  gaps and 127 cycles apart with the lanes behind the CIC, and a write buffer empties in at most four cycles.
  The forced-stall bench raises the flag during the drain of its capture instead.

The re-arm pair
~~~~~~~~~~~~~~~

The ``stop`` run ends with two captures, which ``+test=rearm`` also runs alone. ``m_axis_tready`` toggles in
every cycle of both (case setting ``ready_toggle``), high, low, high and so on, from the first beat to the last.

``rearm`` has strobes 15 cycles apart and a trigger at set 64 with one pre-trigger block. ``m_axis_tready`` is
low from the trigger set to set 136. The drain of block 0 runs while the ring writes sets 65 and on, and blocks 0
and 1 (403 and 398 words) are more than the FIFO holds, so coding stops inside block 1 while the ring writes sets
129 to 135. The backlog then goes out under the toggling, across the boundary of the first burst. The stop at set
163 cuts block 2 to 34 samples, and the stream ends on beat 1,023 with no fill block. During the flush the bench
reads the counters and writes the next ``CONFIG`` and ``START``. ``STATUS`` must show the held start, and the
state must then go from flushing straight to clearing.

``rearm2`` follows from the held start. It triggers at set 2 with three pre-trigger blocks (seven in the deep
core), so its history from set -189 (-445) reads ring positions 67 to 255 (67 to 511), of which 67 to 162 hold
samples of ``rearm`` that the clear must have zeroed. The stop at set 20 comes while the drain is still read.

Both captures get every check of a capture. The beats must also all have been taken under the toggling, so each
of the three bursts starts and ends under it, and ``rearm`` must end without a fill block.

A temporary probe on both bank ports, the ring and the slice, bound into a scratch copy and run in the four-state
simulator over each whole list (not committed), counted these accesses. Before is the list without the re-arm
pair, after is the list with it.

===============================================  =================  =================  =================
event, over both banks                           standard           deep               fast
                                                 before, after      before, after      before, after
===============================================  =================  =================  =================
reads                                            146,726; 158,598   223,942; 244,006   146,726; 158,598
writes                                           31,876; 34,804     33,508; 36,436     31,900; 34,828
write at the edge after a read                   1,219; 1,359       1,402; 1,574       1,221; 1,362
read at the edge after a write                   1,219; 1,371       1,455; 1,639       1,220; 1,371
read, write and read at three edges in a row     1,170; 1,303       1,380; 1,544       1,171; 1,304
read waiting for a write, outside a drain        74; 105            54; 83             74; 103
write waiting for a read, in a drain             938; 1,044         1,091; 1,217       939; 1,045
one word read and written within two edges       0; 2               1; 2               0; 2
reads resumed after 40 cycles or more            175; 190           249; 272           175; 190
fewest cycles from the last read to a clear      350; 15            408; 16            350; 15
fewest cycles from the last write to a clear     50; 50             50; 50             49; 49
fewest cycles from a clear to the first write    764; 764           754; 754           782; 782
cycles with the stall flag high                  0; 0               0; 0               0; 0
beats sent from the skid register                461; 527           409; 446           435; 487
===============================================  =================  =================  =================

A reset of ``rst_n`` in mid-burst (``resets``) also puts a read one cycle before the next clear, but the reset
lies between them. In the forced-stall bench, 3,552 to 3,587 running cycles of the three seeds have the flag high,
181 to 185 of them during the drain, 79 or 80 with a bank read, 26 to 38 with a bank write, and 0 to 3 with a write
at the edge after a read.

Faults
~~~~~~

We planted faults in scratch copies of the RTL, some of them on a scratch copy that already had the planned
changes in a simple form (registers at the input pins of the ring banks and the FIFO, the ring banks read in two
cycles at both depths with the pin stage in the compressor's tags, and the slice without its beat gate). That copy
passes every run of all three lists with the assertions on. Each fault ran through the whole standard list (the
deep list for the deep fault) in the four-state simulator with the assertions on, and through ``+test=rearm``
alone.

.. list-table::
   :header-rows: 1
   :widths: 40 42 18

   * - fault
     - runs whose bench checks fail
     - ``+test=rearm``
   * - bank read register loaded one edge early, at the edge after the pins (copy with the changes)
     - none, but every run fails at the compressor's load assertion
     - bench passes, assertion fails
   * - the same two edges early, at the edge where the bank samples the read (copy with the changes)
     - all but ``gap15``, both ``resets`` runs and ``edges``
     - fails
   * - a write at the edge after a read taken from the buffer but not written
     - all but ``fast``
     - fails
   * - the clear misses one word of each bank (channels 1 and 9, positions 80 and 81)
     - ``overrun``, ``stop``, and in the four-state simulator, whose macro model starts unknown, ``gap15`` and
       ``midset``
     - fails
   * - a clear begun from the flush writes no word
     - ``stop`` alone
     - fails
   * - a word that arrives while a beat waits also replaces the waiting beat
     - all but both ``resets`` runs and ``edgewrite``
     - fails
   * - the beat registers load in every cycle once their gate is gone (copy with the changes)
     - all but ``fast`` and both ``resets`` runs
     - fails
   * - the skid register kept after a pop that follows a cycle without one
     - all but both ``resets`` runs
     - fails
   * - a pop from the skid register sends the FIFO read register's word
     - none
     - passes
   * - slice room without the FIFO's pin stage (copy with the changes)
     - ``drain192``, ``overrun``, ``stop``, ``midset``, ``edgewrite``
     - passes
   * - writes load the deep bank's output (``A_REN`` high), deep core
     - every deep run
     - fails
   * - the trigger clears the loss flag of queue entry 2 twice and that of entry 0 never
     - ``overrun`` alone (no run with the earlier ``overrun`` case)
     - passes

A bank read register that loads one edge early reads data that a simulation without delays already has, so only
the compressor's assertion (``make assert-bench``) and the timing check see it. The slice room fault needs two low
cycles in a row, which the toggling never gives, and the runs with a random ``m_axis_tready`` catch it. The skid
select cannot go wrong today, because the FIFO read register still holds the skid's word when the skid is popped,
so that change is equivalent. A clear that begins from the flush is the only one that the earlier runs could not
see fail, since no other capture after a held start reads ring positions that the capture before it wrote.

Run times
~~~~~~~~~

The re-arm pair adds 185,508 cycles to the standard ``stop`` run (66,141 to 251,649) and 201,352 to the deep one,
and the ``overrun`` change below adds 59,304, about 9% of the standard and fast lists and 7% of the deep one. The
machine carried a load of 5 to 12 from other work while we timed, which moved the sum of one list by several
seconds from one check to the next, so the cycle counts are the firmer figure. Each pair below was timed one after
the other, before and then after.

=====  =======================  =========================  ========================  ========================
list   clk cycles, before and   sign-off's bench check,    the same runs one after   ``make assert-bench``
       after                    sum of the twelve runs     another (two passes)
=====  =======================  =========================  ========================  ========================
std    2,576,681; 2,821,493     27.0 s; 33.4 s             16.0, 18.0 s; 18.9,       65.6 s; 63.8 s
                                                           21.6 s
deep   2,862,042; 3,063,394     25.0 s; 23.2 s             20.7, 25.0 s; 21.4,       52.1 s; 45.5 s
                                                           25.0 s
fast   2,610,911; 2,855,855     20.3 s; 21.3 s             17.4, 19.1 s; 17.8,       40.5 s; 49.2 s
                                                           21.2 s
=====  =======================  =========================  ========================  ========================

Alone, the ``stop`` run went from 0.65 to 0.88 s to 1.7 to 2.9 s in these checks (Verilator 5.046), and the
standard ``overrun`` run by about 0.5 s. The bench checks themselves took 43 to 73 s with their build.

Mutants on the fast level
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's default draw on ``acq_core_fast`` differs from the standard core's, because it is drawn over the
fast top. Before the changes above it caught 25 of 30 in all modules, one short of the bar, and 18 of 20 in
control logic. Survivor 18 moves the trigger's clear of the loss flag in queue entry 0 to entry 2, so a flag left
in entry 0 by one capture would mark block 0 of the next. No run left a flag there: a marked block goes to entry 0
only when it is the ninth block written, and the earlier ``overrun`` case marked block 8 after one drop (entry 3).
The ``overrun`` case now holds ``m_axis_tready`` from set 68 to set 330 instead of from the trigger set to set 270,
so block 3 is coded inside the hold-off, block 4 is held, block 8 is dropped and block 9 is marked, and it stops at
set 390 instead of 328 (59,304 more cycles). ``protect`` follows without a reset and must have no ``L``. The
model's two timing brackets agree on the drop for a hold-off that starts at set 66 to 70 and ends at set 326 to 350.
The same change planted by hand fails ``overrun`` at ``protect: channel 0 block 0 has L = 1``, and passes every run
with the earlier case.

=====================================  =============================  =============================
draw on ``acq_core_fast``              before                         after
=====================================  =============================  =============================
all modules                            25 of 30 (1 proved             26 of 30 (1 proved
                                       equivalent)                    equivalent)
control logic                          18 of 20 (2 proved             18 of 20 (2 proved
                                       equivalent, 1 set aside)       equivalent, 1 set aside)
survivors                              1, 16, 17, 18, 20 (all),       1, 16, 17, 20 (all),
                                       91, 98 (control)               91, 98 (control)
=====================================  =============================  =============================

Survivors 1 and 17 only open gates in more cycles (the ``LOST_RING`` gate in every cycle, and every gate of the
core outside reset), where the registers behind them load the values they hold. Survivor 16 ties ``A_REN`` of bank 0 high, so that a write also loads the macro output. Today the read
register at the pins has taken the read data one edge before, so nothing changes. With the two-cycle read of the
planned RTL the data is taken after that write, and the deep core's fault above shows every run catching the same
change. By our reading, survivor 20 lets the sequencer issue one stage-3 result as the clear ends, which the
ring writes to ring position 0 before set 0 overwrites it. Survivor 91 cannot show at the ports (Deep-memory core,
above), and 98 is not traced here.

Mutants of the frozen RTL (release 4.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two-cycle ring read and the slice's data select went into the RTL behind parameters that only the fast grade
sets, and sign-off's mutant check ran on all three levels once they were written (``runs/fast_rtl_4_0.rst``):

==================  ===================  ===================  =====================================
level               all modules          control logic        survivors
==================  ===================  ===================  =====================================
``acq_core``        26 of 30             18 of 20             3, 4, 26, 27 (all), 95, 101 (control)
``acq_core_deep``   27 of 30             18 of 20             1, 16, 20 (all), 91, 98 (control)
``acq_core_fast``   27 of 30             18 of 20             2, 17, 20 (all), 91, 98 (control)
==================  ===================  ===================  =====================================

The 103 MHz draws are those of 3.1. The fast draw has one mutant in the new code (mutant 0, ``skid_valid`` stuck at
1 in the data select), which ``midset`` catches, and its survivors are the deep core's changes, numbered one
higher for 1 and 16. The bench is locked until the freeze, so no test was added for any survivor. Each was traced
instead, with the port traces of all twelve runs compared against the unmutated design (a port logger bound into a
rebuild of sign-off's mutant bench) and, where that showed nothing, with probes or a hand-planted copy. Each stands
in ``signoff/pending`` with the test or assertion that would catch it, for part 3.

=========  ====================================  =============================================  ==============================
mutant     change                                what it changes                                would be caught by
=========  ====================================  =============================================  ==============================
fast 2     ``LOST_RING`` gate open in every      nothing: with a zero tick the register         an assertion that the gate
(deep 1)   cycle (``acq_ctrl.sv`` 567)           reloads its own value                          opens only for a clear or tick
fast 17    all four root gates open              a CIC loss at the edge where the CIC clock     a ``restart_loss`` case (a
(deep 16)  (``acq_core.sv`` 184)                 stops is not carried into the next run         start with the modulator halted
                                                 (``fast``: one ``LOST_CIC`` read 0x70 for      after each stop of the sweep);
                                                 0x80), and the lanes run on in a stall         the forced-stall bench
fast 20    one stale stage-3 result after each   the ring writes it at position 0, which set 0  an assertion on
(deep 20)  clear (``acq_seq.sv`` 260)            rewrites 772 cycles or more later, before any  ``issue_output`` in
                                                 read                                           ``acq_seq``
fast 91    bank 0's read priority with an empty  nothing: no read request comes with an empty   an assertion that a read
(deep 91)  queue (``acq_ring.sv`` 334)           queue (none in twelve runs)                    implies a queued block
fast 98    ``apb_prdata`` loaded outside the     only ``apb_prdata`` while ``apb_pready`` is    a ``read_hold`` check, once the
(deep 98)  answer (``acq_regs.sv`` 66)           low, which the interface leaves free           interface states the hold
std 3      ``u_seq.tap_pipe[1]`` stuck at 1      only the lane gates' activity, the extra taps  the tap assertion of
           (``acq_seq.sv`` 378)                  carrying coefficient 0                         ``acq_seq`` (fault
                                                                                                ``tap_strobe_stuck``)
std 95     bank 0 without read priority in a     pre-trigger headers up to 104 cycles late in   the ring bench (23 grant
           drain (``acq_ring.sv`` 334)           ten runs, data and order unchanged             errors a seed); an assertion
=========  ====================================  =============================================  ==============================

Standard survivors 4, 26 and 101 are the changes of the table under Weaknesses, now at lines 81, 529 and 637. Two
earlier statements were found wrong by these traces. Fast survivor 17 (the same change as earlier drafts' 17 on the
fast level and 16 on the deep core) does reach the ports, through the ``LOST_CIC`` count after a restart, which
``fast`` reads but checks only for its range. Standard survivor 27 changes ``m_axis_tdata`` while
``m_axis_tvalid`` is low (1,723 changes in ``workload``), so some FIFO words read with no read issued do reach the
port, where AXI4-Stream leaves them free. The register interface does not yet say that a CIC loss at a stop is
counted in the next run, nor how ``apb_prdata`` behaves in wait states, and both would need saying before part 3's
tests rely on them. No formal tool ran on any survivor: 2, 4, 20, 26, 91 and 101 are shown harmless by the traces
and by argument, not by proof.

Weaknesses
----------

Each surviving mutant was traced to the behaviour it would change. For most of them no input sequence can show a
difference at the ports. Mutant 12 of draw 3 needs one particular sum in about 10\ :sup:`5`, mutant 110 of draw 2
a stop served in one particular cycle, and for mutant 4 of draw 2 and 105 of draw 3 we have not found the case.

============  ================================  ===========================================================================
draw, no.     mutant                            why no run catches it
============  ================================  ===========================================================================
1, 2          ``rtl/acq_pack.sv`` 76, FIFO      The changed compare differs only at a level of 520 words, and the FIFO holds
              level bit 3 stuck at 0            at most 512.
1, 20         ``rtl/acq_out.sv`` 75, FIFO       The macro also reads in cycles with no read issued. Nothing takes those
              macro enable stuck at 1           words, so only power changes.
1, 25         ``rtl/acq_comp.sv`` 340, bit 29   The bit is set only for a Rice parameter of 29 or more, and the parameter
              of the code mask stuck at 0       rule never gives more than 25.
1, 92         ``rtl/acq_ctrl.sv`` 407, window   The window length matters only when stall cycles fall into it, and the stall
              counter of ``STALL_PEAK``         flag never rises in sign-off's bench. The forced-stall bench catches the
                                                same change made by hand (``STALL_PEAK`` 11 for 52), but sign-off does
                                                not count that bench (Other gaps).
2, 4          ``rtl/acq_ring.sv`` 154, block    No run shows a difference, ``protect`` and ``waiting`` included, where three
              queue tail, head bit 1 stuck      blocks are queued at once. We have not found from the specification which
                                                case would.
2, 102        ``rtl/acq_ring.sv`` 49, bank      The bank goes on writing zeros in the last cycle of the clear, into a word
              clear writes after done           that is already zero.
2, 107        ``rtl/acq_core.sv`` 165, gates    Every gate then runs outside reset, which costs power and would only show in
              forced open outside reset         a stall. In reset the gated registers are reset asynchronously anyway. A
              instead of in it                  copy with this change also passed the random-start run at seeds 1 to 8,
                                                and with both resets low from time 0.
2, 109        ``rtl/acq_ring_bank.sv`` 45,      Reads then go first outside a drain too. A write waits one cycle at most,
              read granted over waiting writes  and a write buffer never holds two pairs, so nothing shows.
2, 110        ``rtl/acq_ring_bank.sv`` 60,      By our reading a single slot-3 pair still in bank 1's write buffer is no
              slot-3 pair pending, first term   longer seen as pending. It waits there a few cycles at most, and the
              stuck at 0                        compressor reads slot 3's channels thousands of cycles after their block
                                                completes, so only a stop served within those few cycles of a slot-3 take
                                                could show it. The bench cannot aim at that cycle.
3, 12         ``rtl/acq_lane.sv`` 46, bit 0 of  CIC samples have ten zero low bits, so only stages 2 and 3 are hit. There the
              lane 1's low partial product      sum is a few units of 2\ :sup:`-19` low, which changes an output only when
                                                the sum lies within those units of a rounding step, about once in 10\ :sup:`5`
                                                outputs, and lane 1 gives about 1,600 such outputs in the workload.
3, 17         ``rtl/acq_core.sv`` 183, capture  Power only. This is design review 4's case, and the wait window of the
              gate enable stuck at 1            workload is where the idle power estimate can show it.
3, 18         ``rtl/acq_sync.sv`` 11, APB       The minimum reset lengths keep the acknowledge low for two ``pclk`` edges
              acknowledge synchronizer not      before the ``pclk`` side leaves reset, so the stage holds 0 by then anyway.
              reset
3, 95         ``rtl/acq_comp.sv`` 272, sum      The compressor clears it at the start of every block, so its reset value is
              carry not reset                   never used.
3, 98         ``rtl/acq_ring.sv`` 347, stall    The stall flag never rises in sign-off's bench. The ring bench catches it
              flag stuck at 0                   (fault ``stall_flag_stuck_low``), but sign-off does not count that bench.
3, 102        ``rtl/acq_ring_bank.sv`` 73,      The head pointer of a write buffer matters only when it holds two pairs,
              head of bank 0's write buffer     which never happens in sign-off's bench. The ring bench caught the same
              held                              change made by hand in both banks, with words of bank 0 read back wrong.
3, 103        ``rtl/acq_comp.sv`` 91,           By our reading the clear then leaves one read marked valid in the cycle
              compressor read valid set by the  after it. No block can be in coding then, and the compressor clears its
              clear                             sums at the next block start, so no run shows it.
3, 105        ``rtl/acq_pack.sv`` 92, packer    No run shows a difference, queued blocks included. We have not found from
              index loaded in the wrong state   the specification which case would.
============  ================================  ===========================================================================

Other gaps:

* In sign-off's bench the stall flag never rises, because no run can make two stage-3 results arrive within four
  cycles. They come one per long segment, so not even the strobes of ``fast`` that break the port's rule bring them
  closer. The stall benches cover the flag, the freeze and the stall counters, but sign-off's coverage and mutant
  checks do not count them. The mutant check builds every extra bench on the mutated design as Yosys writes it,
  where the nets and registers that the stall benches force and compare have no names (in a copy of the project
  with the forced-stall bench listed as an extra bench, that build stopped at ``bench.dut.run``). Its coverage run
  there passed and would have lifted coverage to 100% of lines and 99.3% of branches.
* In the whole core the flag is only forced. A stall that the ring raises itself is run only in the ring bench.
* The sets of ``fast`` that are lost or taken late are checked only by their counts. Their samples are not
  compared, because the model refuses strobe gaps below 15 cycles.
* Three ring losses are run: one dropped block followed by a marked block (``overrun``), two dropped blocks in a
  row with the stop inside the second (``dropstop``), and a dropped block, a marked block and a second drop with two
  blocks queued (``rehold``). Two dropped blocks in a row followed by a written block with ``L`` are not run. No
  block can be dropped before about set 260, so that capture needs about 394 sets, and the list has time for one
  capture of that length, which ``rehold`` takes. A hold-off of exactly the 120-set bound is not run either.
* ``POST_BLOCKS`` is only 0 or 1. The wrap of the sequence number (65,536 blocks) and of the set field
  (2\ :sup:`24` sets) is not reached.
* No input at the ports can saturate stage 3, so no run does. The largest stage-3 output that any bit pattern
  gives is the CIC's full scale of 2\ :sup:`22` times 1.901, the sum of the magnitudes of the chain's response from
  a modulator bit to the stage-3 output. That is 7,973,084, or 95.0% of 2\ :sup:`23` - 1, which we confirmed by
  running the pattern through the model. Stages 1 and 2 reach at most 1.203 and 1.438 times full scale. The
  saturation rule itself is checked only by the model's self-test. A lane bench that loads full-scale samples into
  the history would reach it in the RTL, and we have not written one.
* A trigger in the very cycle of a slot-3 take, ``STOP`` and a trigger in one cycle, ``TRIGGER`` and a ``trig_in``
  edge in one cycle, and a ``CONFIG`` write served in the cycle a held start begins are not aimed at, because the
  bench cannot see the cycle in which the core serves a write.
* ``scan_en`` and ``test_mode`` stay 0. Scan shift has its own script.
* ``clk`` and ``pclk`` run only at their nominal periods.
* Idle power is not measured here. The workload run only supplies the activity and the three windows.
* Coverage and mutants are measured by sign-off, not by the bench.
