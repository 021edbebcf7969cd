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
``tb/acq_tb_modulator.sv``     plays a strobe file on ``mod_data`` and ``mod_valid``, or random strobes while idle
``tb/acq_tb_axis_sink.sv``     the DMA side of the stream: ``m_axis_tready`` pattern, beat log and handshake rules
``tb/acq_tb_stream_pkg.sv``    stream decoder and checker, written from :doc:`interface` (Output stream)
``tb/acq_tb_pkg.sv``           error counting, ``FIGURE`` lines
``tests/cases/NAME.json``      case descriptions: modulator inputs, strobe gaps, trigger, holds and stop
``tests/cases/NAME.*.hex``     vectors generated from them by ``scripts/gen_cases.py``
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
* ``apb_pready`` comes only in an access phase, never while ``presetn`` is asserted, and never while the ``clk``
  side is in reset. :doc:`spec/control` (Minimum lengths) allows an acknowledge that was already in the ``pclk``
  synchronizer to complete a transfer in the first two ``pclk`` cycles of a ``clk`` reset, so the last check starts
  three ``pclk`` cycles after ``rst_n`` falls.
* A transfer that gets no ``apb_pready`` within 400 ``pclk`` cycles is an error.

The status counters are checked against the bench's own counts:

* ``SET_COUNT`` equals the stop set (or lies within two sets of the strobes given, for a capture that ended by its
  block count).
* ``RUN_CYCLES`` lies between the cycles the bench saw in the running state and 400 more.
* ``SET_FIRST`` is at least 960 and at most 3,018 cycles, and ``SET_LAST`` lies between it and ``RUN_CYCLES``.
* ``LANE_BUSY`` lies within the schedule's 40 cycles per even segment and 81 per odd one, for one CIC set less or
  more than the strobes given. The mean set period, (``SET_LAST`` - ``SET_FIRST``) / (``SET_COUNT`` - 1), lies within
  2 cycles of 64 mean strobe gaps.
* ``STALL_CYCLES``, ``STALL_PEAK`` and ``STALL_LONGEST`` are 0, because stage-3 results come about 250 cycles apart
  and the stall flag does not rise in normal operation (:doc:`spec/capture`, Bank access).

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
       random bits and a step. Prints the throughput, loss and power-window figures.
     - design review 5, 8 and 9; every stream rule
     - 147,872
   * - ``drain64``
     - Drain of 64 pre-trigger samples per channel from real data, with ``m_axis_tready`` held low from the
       trigger set for 30 sets (29,032 cycles with a beat waiting), stop at set 100.
     - requirement's second measured result; design review 8
     - 107,426
   * - ``gap15``
     - Strobes exactly 15 cycles apart, trigger at set 3 with 192 pre-trigger samples, so the history reaches back
       to set -188, and one post-trigger block; the capture ends by its block count.
     - design review 1, 2 and 6
     - 72,703
   * - ``fast``
     - Strobe gaps of 15 and 16 cycles, 15.6 on average, trigger at set 2, one post-trigger block. The set period
       must follow the input (998.4 cycles) with nothing lost.
     - design review 5
     - 74,767
   * - ``drain192``
     - Drain of 192 pre-trigger samples per channel from a ring full of real samples (trigger at set 192),
       strobes 15 cycles apart, stop at set 212.
     - design review 6
     - 208,312
   * - ``overrun``
     - ``m_axis_tready`` held low from the trigger set (3, with 192 pre-trigger samples) to set 270, far beyond the
       120-set bound. Block 7 must be dropped, counted in ``LOST_RING`` (1,024) and marked by ``L`` in block 8,
       and every other block must arrive intact. Stop at set 328.
     - design review 7 and 11
     - 318,833
   * - ``stop``
     - Commands in every state: ``TRIGGER`` and ``STOP`` in idle, ``START`` with ``STOP`` in one write, ``STOP``,
       ``START`` and ``TRIGGER`` during the clear, ``START`` while running, triggers during the flush. Then a
       capture stopped at set 40 with a beat waiting on ``m_axis_tready``, a ``START`` during the flush (held and
       shown in ``STATUS``), a ``STOP`` that cancels it and a second ``START``. After 3,000 more cycles
       ``m_axis_tready`` returns, and the short block, the padded burst and ``tlast`` must follow before the held
       clear begins. A second capture then runs with the ``CONFIG`` written during the first.
     - design review 3, 4, 12 and 13; :doc:`spec/control` (Commands that meet a state)
     - 65,869
   * - ``midset``
     - Four captures with triggers at set 3, 0, 350, 600 and 850 cycles after set 2 completed, with 0 to 3
       pre-trigger blocks, stopped at set 9. The third uses the software trigger, with ``TRIG_EN`` low so that the
       ``trig_in`` edge before it must be ignored.
     - design review 2 and 10
     - 65,725
   * - ``resets``
     - Register rules (``ID``, refused accesses, read-back). ``presetn`` alone at its minimum length in each
       ``pclk`` cycle of a transfer, at three phases, while a run goes on. ``rst_n`` alone in mid-burst and a clean
       capture after it. ``rst_n`` alone and both resets together, at their minimum lengths and in either order, in
       each ``clk`` cycle of a transfer (29 offsets). After every reset, an access in its first cycle.
     - :doc:`spec/control` (Resets); requirements on resets
     - 93,169
   * - ``resets`` from a random start
     - The same with every third offset, from a random state of every register and memory (below).
     - judging no output before reset
     - 46,310

The cycle counts are those of the RTL. All ten runs together take about 4 s of simulation (Verilator 5.046, RTL
with the kit's SRAM models compiled with ``-DFUNCTIONAL``), and the synthesized netlist passes the same runs from
three random starts and from all ones.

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
``load_start_ns``, ``load_end_ns``    workload            trigger to stop, the loaded window for the power estimate
``idle_start_ns``, ``idle_end_ns``    workload            8,000 cycles stopped, from 500 cycles after ``FLUSH_DONE``
====================================  ========  ========  =========================================================

Resets
~~~~~~

The transfer that the resets are swept across is a register access to the ``clk`` side, 25 ``clk`` cycles (7
``pclk`` cycles) long with the core running. For ``rst_n`` alone, a write of ``CONFIG`` or a read of ``RUN_CYCLES``
is started and ``rst_n`` falls 2.3 ns after the ``clk`` edge that is 0 to 28 cycles after the setup phase began.
A write answered before ``rst_n`` rises must have been undone (``CONFIG`` reads 0), one answered later must have
taken effect once. A read answered later must return the reset value 0, one answered earlier the running count.
``STATUS`` must read 0 afterwards. Then ``rst_n`` is pulsed again on an idle bus and a read of ``CONFIG`` starts in
the very cycle it rises. It must read 0 and not be answered before the third ``clk`` edge.

For ``presetn`` alone, the reset falls 3.1, 17.9 or 31.3 ns after each ``pclk`` edge of a ``CONFIG`` write. The
requester holds its request while ``presetn`` is low, then drops it, and starts a read of ``STATUS`` at once. That
read must wait for the third ``pclk`` edge and find the core still running, ``CONFIG`` must hold the old or the new
value (the new one if the write had completed), and ``RUN_CYCLES`` must still be counting. Both resets together are
swept like ``rst_n``, with both falling at once or ``presetn`` 20 ns first, and the first access afterwards must
read the ``clk`` reset values.

Random start state
~~~~~~~~~~~~~~~~~~

Verilator randomizes every variable without an initializer, registers and memories of the design included, when a
run gets ``+verilator+rand+reset+2``, and ``+verilator+seed+N`` picks the pattern. The random-start run is
``+test=resets +sweep_step=3 +verilator+rand+reset+2 +verilator+seed+7``. The bench gives its own variables
initial values and asserts both resets 1 ns into the run, before it judges any output. The four-state simulator's
own random start is listed in ``tools/README.rst``, and the bench runs there unchanged.

Results
-------

Nine runs pass in both simulators, with identical counters and cycle counts. The random-start run fails at seed 7:
the immediate assertion at ``rtl/acq_cic.sv`` line 215 fires at 4,229 ns, as the first ``START`` of the run is
served and the start-up clear begins. Seeds 1 to 6 and 8 to 12 pass. The fault is in the design, and the run stays
in the list until it is mended.

Sign-off's coverage check, run on the nine passing runs, found 98.7% of the RTL's lines and 97.4% of its branches
reached. Its mutant check caught 27 of 30 mutants over all modules and 18 of 20 in control logic. Of the survivors,
one sits in the window counter of ``STALL_PEAK``, which no run can move because the stall flag never rises, and one
holds the FIFO macro enabled, which changes only power.

To see the bench fail, we ran the workload on two faulty copies of the core in a scratch folder. Each wraps the real
core and changes one thing at its ports:

=====================================================  ==============================================================
fault                                                  outcome
=====================================================  ==============================================================
bit 17 of beat 300 flipped                             ``BENCH FAIL``, 36 errors, first: channel 14 set 31 is -560697,
                                                       the model gives -560699
``SET_COUNT`` reads one high                           ``BENCH FAIL``, 11 errors, first: ``SET_COUNT`` reached 64
                                                       before its last set could complete
a 50,000-cycle watchdog on ``drain64``                 ``BENCH FAIL``, the watchdog
=====================================================  ==============================================================

Not covered
-----------

* The stall flag never rises, because no run can make two stage-3 results arrive within four cycles. The freeze of
  the lanes, the stall window arithmetic of ``STALL_PEAK`` and ``STALL_LONGEST`` are only seen at zero, and no run
  loses a CIC set (``LOST_CIC`` is always 0).
* Only one ring loss is run: one dropped block, with the stop after the marked block. A stop inside a dropped block,
  two dropped blocks in a row and a hold-off of exactly the 120-set bound are not run.
* ``POST_BLOCKS`` is only 0 or 1. The wrap of the sequence number (65,536 blocks) and of the set field
  (2\ :sup:`24` sets) is not reached.
* No input reaches stage-3 saturation.
* A trigger in the very cycle of a slot-3 take, ``STOP`` and a trigger in one cycle, ``TRIGGER`` and a ``trig_in``
  edge in one cycle, and a ``CONFIG`` write served in the cycle a held start begins are not aimed at, because the
  bench cannot see the cycle in which the core serves a write.
* ``scan_en`` and ``test_mode`` stay 0. Scan shift has its own script.
* ``clk`` and ``pclk`` run only at their nominal periods.
* Idle power is not measured here. The workload run only supplies the activity and the windows.
* Coverage and mutants are measured by sign-off, not by the bench.
