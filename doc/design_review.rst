Design review findings
======================

The plan was reviewed before design work by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, clock and power plans, and the design's own hazards. A
second reading of the plan added cases 9 to 13, cases 14 to 16 were found while the specification was written
and the first runs were read, and cases 17 to 21 (C1, A1 and V1 to V3) came from a reading of the signed-off
layout and benches. Cases 22 to 26 (P1 to P5) are the review of the release 1.1 plan for register-level clock
gates, cases 27 to 31 (E1 to E5) the review of the release 1.2 plan, which makes ``CONFIG.TRIG_FALL`` an ECO
on the routed 1.1 layout, cases 32 to 35 (D1 to D4) the review of the release 2.0 plan, which takes that change
into the RTL and adds the deep-memory core ``acq_core_deep``, and cases 36 to 42 (S1 to S3 and four minor points)
the review of the release 2.1 plan, which adds spare cells and a clock entry buffer to both cores, cases 43 to
46 (M1 to M4) the review of the release 2.2 plan, which adds ``CONFIG.TRIG_BOTH`` to the standard core as a fix in
metal alone on the 2.1 layout, cases 47 to 54 (T1 to T8) the review of the release 3.0 plan, which takes that
change into the RTL of both cores and builds kept trees for both resets and ``scan_en``, and cases 55 to 62 (K1 to
K8) the review of the release 3.1 plan, which traces the wider clock tree of 3.0 to its cause and fixes it in the
flow, cases 63 to 67 (G1 to G5) the review of the release 4.0 plan, which adds the 128.9 MHz speed grade
``acq_core_fast``, and cases 68 to 72 (H1 to H5) the review of that plan after the fast grade's first pass. Each row gives the failing case, its severity, the fix that is now
in the specification, and the bench run (``+test=NAME``) or flow run that covers it. The bench runs are described in
:doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 1
     - The shared comb reads channel c at cycle e0 + c. A strobe 15 cycles after e0 updates the integrators while
       channel 15 is still read, so about 28% of its samples take one extra input bit.
     - serious
     - Every eighth strobe copies the sixteen last-integrator values into a snapshot, and the comb works only from
       that copy (:doc:`spec/datapath`).
     - ``gap15`` (strobes exactly 15 cycles apart, every channel compared with the model)
   * - 2
     - After a start, stages 1 to 3 read history words that were never written, and an early trigger drains ring
       words that were never written. Gate-level runs fill memories at random, so outputs differ from the model.
     - serious
     - Every start writes zeros to both history macros and both ring banks and clears the CIC, its buffer and the
       sequencer before the CIC gate opens. The model starts from the same zeros.
     - ``gap15`` and ``midset`` (trigger in the first sets after a start); gate-level runs from random and
       all-ones memories (sign-off)
   * - 3
     - A stop in mid-capture leaves an open block and a part-filled burst, so either the capture clock stays on in
       idle or the data leaves ahead of the next run.
     - serious
     - A stop is a flush. The open block is coded with its true length, the burst is padded to 512 beats with a
       fill block and ``tlast``, and only then does the core fall idle (:doc:`spec/capture`).
     - ``stop``
   * - 4
     - The capture gate stays on while a beat waits for ``m_axis_tready``, so about 1,400 flops keep toggling and
       the idle power reaches about 24% of full load.
     - serious
     - The capture gate opens only while capture work can progress, and the AXI4-Stream slice has its own gate.
     - ``stop`` (a beat waiting after the stop), idle power script
   * - 5
     - A fixed 1,006-cycle frame drifts 0.14 cycle per set against the 1,005.86-cycle average and overruns the
       one-set CIC buffer after 550 to 790 sets. A run-to-completion order loses a set even without a stall.
     - moderate
     - Eight segments per output set, each started by the CIC's set-ready flag, of at most 81 history-port cycles,
       leaving about 44 cycles of each segment for a stall (:doc:`spec/schedule`).
     - ``fast`` (strobe every 15.6 cycles on average, zero lost samples); ``workload`` (set_cycles)
   * - 6
     - With 256 entries per channel and writes going on after the trigger, a 256-sample pre-trigger history is
       overwritten before two read passes can finish.
     - moderate
     - The pre-trigger length is set in whole 64-sample blocks up to 192, blocks drain oldest first, and
       prediction restarts in every block.
     - ``drain192``
   * - 7
     - With ``m_axis_tready`` held low the ring overwrites unread samples about 256 sets after the trigger, and
       no counter shows it.
     - moderate
     - A block is protected from its first write until it is coded. Samples that would overwrite it are dropped,
       counted in ``LOST_RING`` and flagged in the next block header. The specification gives the longest hold-off
       that loses nothing.
     - ``overrun``
   * - 8
     - The bench cannot look inside the design and no port carries stall, busy or set timing, so the throughput
       and stall figures cannot be measured.
     - moderate
     - Status counters in the ``clk`` domain (sets and their cycles, lane busy, stall peak and longest stall,
       lost samples), read over APB (:doc:`interface`).
     - ``workload`` and ``drain64`` print their figures from these registers
   * - 9
     - A channel at a steady DC level of half scale has second-order residuals of 0, so the first pass picks
       parameter 0 and the first sample, coded as a zero-order residual, needs over two million unary bits.
     - serious
     - The first two samples of each block are sent verbatim, outside the Rice code, and the parameter is chosen
       from the other 62 residuals. An escape code caps every codeword at 42 bits.
     - ``workload`` (channels 5 and 10 at a steady DC level)
   * - 10
     - The lanes finish their channels' stage-3 outputs about 250 cycles apart, so a trigger in mid-set would start
       some channels one sample later than others.
     - serious
     - The trigger point is one output-set number for all channels, applied after that set's last ring write
       (:doc:`spec/capture`).
     - ``midset`` (triggers 0, 350, 600 and 850 cycles after a set completes)
   * - 11
     - With ``m_axis_tready`` held low the write pointer can wrap into a block while the compressor codes it, so
       the block mixes old and new samples and is sent as good data.
     - serious
     - Same protection as case 7: a block cannot be overwritten before all its channel blocks are coded.
     - ``overrun``
   * - 12
     - After a stop, reading the last FIFO word empties the FIFO and closes the capture gate before the read
       register loads the word. The slice gate closes when ``tvalid`` falls while a word is still on its way.
     - serious
     - The capture gate stays on while a FIFO read is in flight. The slice gate stays on while the FIFO is not
       empty or a read word has not been loaded.
     - ``stop``
   * - 13
     - A start written during a flush would clear the ring while blocks of the first capture still wait, so the end
       of that capture is lost without a mark.
     - moderate
     - A start that arrives during a flush is held until the flush is done and shows as ``START_PENDING`` in the
       status register (:doc:`spec/control`).
     - ``stop`` (start written during the flush, ``m_axis_tready`` low)
   * - 14
     - At a 40 kHz passband edge the two outer taps of the 79-tap stage quantize to zero, so the stage would have
       39 non-zero taps and the schedule's 41-tap budget would no longer match the filter.
     - minor
     - The passband edge is 42 kHz, which keeps all 41 taps and still covers the 40 kHz analysis band
       (:doc:`spec/datapath`).
     - ``scripts/gen_coef.py --check`` and the model's self-test, both in CI
   * - 15
     - A transfer that the ``clk`` side had served just before ``rst_n`` fell could still complete on APB during the
       reset, so a port accepted a transfer while the registers behind it were in reset.
     - moderate
     - ``rst_n`` also resets the ``pclk`` half of the handshake through its own synchronizer, so ``apb_pready``
       stays low until both halves are out of reset and the transfer is served again afterwards.
     - ``resets`` (``rst_n`` swept across a write, a start and a read in flight)
   * - 16
     - Stopped with a beat waiting, the capture gate stayed open because the ring, compressor and packer counted as
       busy while they only waited for FIFO room: 33.7% of full-load cell power against 15%.
     - serious
     - Each unit's busy term now falls in its waiting states, and the FIFO read term reopens the gate when
       ``m_axis_tready`` returns (:doc:`spec/capture`). Measured 12.7% afterwards.
     - ``workload`` (stopped window with a beat waiting), ``make idle-power``
   * - 17 (C1)
     - Sign-off clock skew doubled from 0.100 to 0.207 ns between two layouts of nearly the same RTL, port skew rose
       to 0.111 ns and fast-corner hold fell to +0.036 ns. The tree was 26 levels deep (2.1 ns), so its spread after
       routing was left to chance within the builder's 250 ps limit.
     - serious
     - The builder picks its own buffer distance with a 100 ps limit that it meets (8 levels, 1.4 ns), the SRAM
       clock pins hang one stage early, the free ``clk`` registers are held back by one buffer size, and an eco
       stage repairs hold on the routed, extracted layout (:doc:`spec/floorplan`).
     - ``runs/clock_tree.rst``, ``runs/hold_eco.rst``, sign-off ``clocks`` and ``slack``, ``make clock-report``
   * - 18 (A1)
     - The hand-off abstract gives the chip no antenna figures at our pins, and four input cells already stood at 126
       to 187 of the ratio limit of 200 from the block's own wire, so chip wire on those pins could break the rule.
       The kit's deck as shipped counts a driver that only a higher metal joins.
     - serious
     - A diode sits beside every sink of each input port and each gate on an SRAM read-data net, and the LEF states
       the pins' antenna areas. A stricter copy of the kit's deck runs in ``make signoff`` and allows no marker.
     - ``runs/antenna_protection.rst``, ``make antenna-strict``, ``make check-handoff``
   * - 19 (V1)
     - The stall never rises in normal operation, so the lane freeze, the history macros' freeze and the
       ``STALL_PEAK`` and ``STALL_LONGEST`` arithmetic were only seen at zero.
     - moderate
     - None in the design. A bench of the ring alone raises the stall from two pairs in four cycles, and a bench of
       the core forces the flag in bursts of 1 to 4 cycles and checks the freeze, the outputs and the counters.
     - ``make stall-bench`` (CI and ``make signoff``), faults ``stall_flag_stuck_low``, ``stall_window_length``
       and ``stall_no_freeze``
   * - 20 (V2)
     - Sign-off's bench build runs without the RTL's assertions, so they ran only in the four-state and scratch
       simulations.
     - moderate
     - Every run of the top-level bench also runs in the four-state simulator with assertions on, in CI.
     - ``make assert-bench``, fault ``assertion_condition``
   * - 21 (V3)
     - Three cases were unreached: stage-3 saturation, two dropped ring blocks in a row and a stop inside a dropped
       block.
     - minor
     - The ``overrun`` run now drops two blocks in a row and stops inside the second. Stage-3 saturation cannot be
       reached from the ports, since the largest stage-3 output is 95% of full scale (:doc:`verification`).
     - ``overrun`` (``dropstop`` capture); saturation listed as unreached
   * - 22 (P1)
     - CIC enables miss loads. ``bits`` loads ``mod_data`` at the edge that raises ``strobe``, so gating it with
       ``strobe`` adds the previous strobe's word. The snapshot loads when no comb stage is active, so "comb
       active" never opens it. Gating ``set_ready`` with the set buffer starts a second segment on the same set.
     - serious
     - Each enable is the OR of every load condition of its group. ``bits``, ``strobe``, ``set_ready``,
       ``cic_lost`` and the phase counters stay on the CIC root branch. The snapshot gate opens on its load or when
       stage 0 or 3 works, the integrator gates on an accepted strobe or ``clear`` (:doc:`spec/clock_gates`).
     - Every run of the locked bench, bit-exact to the model; hold and load assertions of every gate in
       ``make assert-bench`` and sign-off's bench check
   * - 23 (P2)
     - Free ``clk`` enables miss loads. ``stall_length`` loads zero in every cycle without a stall tick, so
       gated on the tick, stalls of 3 and 4 cycles with a gap of 2 read ``STALL_LONGEST`` 7, not 4. Counters also
       load on ``counter_clear``, and ``cfg_*`` load at ``begin_clear``, not on a register write.
     - serious
     - The enables include ``counter_clear``, a stall length that is not yet zero and ``begin_clear``. The
       counter gates also drop the tick of a counter that has stopped at its top value.
     - ``make stall-bench`` (back-to-back forced stalls), the ``stop`` run (second capture), assertions, fault
       ``gate_counter_clear``
   * - 24 (P3)
     - Removing the hold multiplexers breaks the frozen outline: 30,355 um2 of cells go, the floorplan generator
       stops unless the outline rounds to 2095.20 x 1398.60 um, and the floorplan check needs a starting
       utilization of at least 0.52.
     - serious
     - Release 1.1 has its own RTL freeze (``e5479d7``) and derives its outline again at 53% from its own area:
       2074.08 x 1383.48 um, with the macros and pins on the same edges in the same order.
     - Trial synthesis (``runs/clock_gates.rst``), ``make check-floorplan`` in CI, sign-off's die-area goal
   * - 25 (P4)
     - The idle bar was computed on the wrong base. The idle script reads 26.5 mW at full load, not sign-off's
       35.6 mW of cells, so at 30 mW the bar falls to about 2.0 mW against 2.07 mW idle and 3.34 mW with a beat
       waiting.
     - serious
     - The bar is read from the script's own figures (``runs/power_baseline.rst`` gives the cause of the two
       measures). The configuration, counter and handshake copies of the free part and the AXI4-Stream slice's beat
       register are gated.
     - ``make idle-power`` on the 1.1 layout (both windows)
   * - 26 (P5)
     - The step that holds back the free ``clk`` registers looks for the one buffer that feeds only free
       registers. A gate among them breaks that, and its size step was fitted to the 1.0 branch gap.
     - serious
     - The step counts the free part's gates as free sinks and moves to global routing, where it reads the gap
       between the free and the gated registers on the routes before it sizes anything (``flow/free_branch.tcl``).
       The tree's skew limit went from 100 to 50 ps to keep the clock skew.
     - The ``free_branch`` line of every flow run, sign-off's ``clocks`` check, clock skew and port skew
   * - 27 (E1)
     - The routed database before fill comes before the 1.1 hold repair. Routing and fill run as one stage, the
       hold repair takes the fill out, repairs hold, fills again and writes the database that the final stage
       reads. An ECO on the unfilled routed database would lack the hold cells (+0.017 ns of fast hold against
       +0.050), and a frozen placement would count them as removed.
     - serious
     - The ECO opens ``5_route.odb``, the database that the final stage reads, and takes out only the fill runs
       where its nine cells go (18 fill cells, listed in ``runs/eco_1_2.rst``). The same file, written as DEF, is
       the ``[frozen]`` start.
     - Sign-off of the ECO: ``frozen`` (placement 0 changes) and ``slack`` (hold at the fast corner in both modes)
   * - 28 (E2)
     - The project's own checks run the locked 1.1 bench. The idle-power, assertion and stall benches read the
       root design description, so on the ECO netlist every reset check fails on ``ID`` and idle power goes
       unmeasured, and new cases written into the copy are never found, because the bench reads cases relative to
       the project root.
     - serious
     - Every own check of the ECO takes the patched copy's design description and bench (``SOURCES``). The new
       cases are in ``eco/cases``, where the patched bench reads them from the project root.
     - ``make signoff`` on the ECO layout: idle power, assertion and stall benches on 1.2
   * - 29 (E3)
     - The new flop's scan enable could be a ninth load on a full ``scan_en`` leaf, against the fanout limit of 8.
     - serious
     - The script counts the loads of every net that the patch loads and stops over 8. The scan enable comes from
       the nearest ``scan_en`` net with a load to spare (7 to 8 loads), the clock from ``TRIG_EN``'s leaf (3 to
       4) and the reset from ``TRIG_EN``'s reset net (6 to 7). The flop joins a 789-flop chain, so the clk chains
       are five of 789 and two of 790.
     - Sign-off ``electrical`` on the ECO layout, ``make scan-shift``
   * - 30 (E4)
     - The router also moves neighbouring wires and clock trunks, so a ``nets_rerouted`` goal set from the patch
       fails, and moved trunks could spend the 1 ps of clock skew margin.
     - serious
     - ``nets_rerouted`` is set from the trial ECO (33: 9 new nets, 19 with changed pins and 5 neighbours; no
       clock net but the new flop's leaf). Clock skew and port skew are read again at every corner.
     - The ECO's ``frozen``, ``clocks`` and ``goals``, ``runs/eco_1_2.rst``
   * - 31 (E5)
     - Twelve bench runs at most and ten in use, so five new edge runs would fail the design check.
     - moderate
     - The new checks are two runs (``edges``, ``edgewrite``) and the register checks of ``resets``, 12 runs in
       16.4 s together.
     - Sign-off ``design`` and ``bench`` on the ECO configuration
   * - 32 (D1)
     - The 1.1 die holds only for cell areas of about 501,615 to 502,310 um2, since its core width rounds up to
       2053.92 um. A netlist of another area derives another die, the floorplan script stops, and CI's flow through
       global placement fails on the first trunk landing.
     - serious
     - The standard die is fixed by statement at the 1.1 slot (2074.08 x 1383.48 um). For a fixed die the
       floorplan script checks the starting utilization on it (53% within 0.30%, one row and one site column of
       rounding) instead of deriving the die. Each core has its own entry (:doc:`spec/floorplan`).
     - ``make place check-floorplan`` in CI for both cores, ``tests/cases/floorplan/bad_utilization``, sign-off
       ``goals`` (die area)
   * - 33 (D2)
     - A new ``ID`` of ``0x4B46_0200`` reads minor version 0, so a 1.2 driver never sets ``TRIG_FALL``, and all
       twelve 1.2 runs fail on ``ID``.
     - serious
     - The standard core keeps ``0x4B46_0102``. The deep core reads ``0x4B46_0182``, bit 7 on top of minor version
       2, so a 1.2 driver runs it as a standard core (:doc:`interface/registers`).
     - The twelve runs of ``design.json`` unchanged on the standard core, the register checks of ``resets`` in
       ``design_deep.json``
   * - 34 (D3)
     - Twelve bench runs are allowed per bench and 1.2 has twelve, so the deep drain and the hold-off past the
       bound would make fourteen. A 448-sample drain after the wrap alone takes about 0.67 million cycles.
     - serious
     - Each core has its own design description and list of twelve. The deep list puts ``drain448`` and
       ``holdoff`` in place of ``drain192`` and ``overrun``, and was timed before its cases were fixed.
     - Sign-off ``design`` and ``bench`` on both configurations
   * - 35 (D4)
     - With the standard arrangement a 3:2 deep core leaves 32 um for the two east bands, and the 781 um centre
       strip cannot hold an unturned 784.48 um FIFO, so a 4:3 outline was the only fit, against the 3:2 rule.
     - serious
     - The deep core keeps 3:2. The floorplan turns the FIFO (R90, pins east) into the south-east corner of the
       centre strip, with band B below bank 0, and the turned macro's supply bars are joined by the TopMetal1
       straps that cross them (:doc:`spec/floorplan`).
     - CI's floorplan check on the deep core (orientation included), sign-off ``placement``, ``routing``,
       ``grid``, ``ir`` and the die-area goal of ``signoff/acq_core_deep.toml``
   * - 36 (S1)
     - Spare flops with their clock pin tied low are unclocked registers: the placed check (``check_setup
       -no_clock``, which stops on any warning) and sign-off's ``constrained`` check would stop on about 160
       (standard) and 200 (deep) of them, so ``make place``, CI and ``make signoff`` fail.
     - serious
     - Spare flops are ordinary members of the clock and test structure: the clock pin joins the root gate net of
       the registers nearest to the group among those behind the CIC, lane or capture root gate (all off while
       acquisition is stopped), ``D`` tied low, ``RESET_B`` tied high, not ``dont_touch``, so the tree builder
       connects them (:doc:`spec/floorplan`, Spare cells).
     - The placed check of ``make place`` (CI), sign-off ``constrained`` on the placed DEF (``make early``) and on
       the final layout, ``make idle-power``
   * - 37 (S2)
     - The clock trim walks every buffer above each leaf up to the pin, so the ``dont_touch`` entry buffer is a
       candidate in every round; ``swapMaster`` on a ``dont_touch`` instance raises an error with no ``catch``, and
       ``make eco`` fails on both cores.
     - serious
     - Every flow step that resizes or swaps cells skips ``dont_touch`` cells: ``flow/clock_trim.tcl`` and
       ``flow/free_branch.tcl`` (the other steps are the tool's own repairs, which keep ``dont_touch``).
     - The routed hold stage of both cores in the record run, ``spares eco`` and ``spares final`` lines (entry
       buffers listed with the spares)
   * - 38 (S3)
     - The floorplan check counts every cell with an ``SCD`` pin as a scan flop and would find spare flops in no
       chain with their scan enables off ``scan_en``; the shift simulation compares the chains with the netlist's
       scan flops and fails.
     - serious
     - Spare flops are made before the scan stitching, with ``SCE`` on ``scan_en``, and stitched into the ``clk``
       chains with the other flops; no check has an exception for them.
     - CI's floorplan check, ``make scan-shift``
   * - 39
     - With 16 loads on a tie cell a group was counted at 17 cells; at the kit's fanout of 8 it needs five tie
       cells, so the plan's counts and area were low.
     - minor
     - A group is 20 cells and 301 um2 (four ``tielo`` at 8 loads, one ``tiehi``); 90 groups (1,800 cells) on the
       standard core and 108 (2,160) on the deep one.
     - ``spares placed`` line of every placement, ``make spares``
   * - 40
     - One regular 150 um grid over the die leaves the ring read registers at the east edge about 200 um from every
       group.
     - minor
     - Groups are laid out per region of the floorplan (west field, centre strip, east bands), each with its own
       pitch and offset, and the placed check measures the farthest register from a group centre against 150 um.
     - ``spares placed`` line (standard 140.0 um, deep 142.1 um), ``make test-spares`` (a reach of 50 um fails)
   * - 41
     - The ``scan_en`` leaves are cut into groups of exactly 8, so a spare flop joined to a chain later in metal
       would break the fanout limit.
     - minor
     - Spare flops are in the chains and on ``scan_en`` from the start; the inventory names the nearest
       ``scan_en`` leaf with a load to spare for a spare gate that needs it.
     - ``make scan-shift``, sign-off ``electrical``, ``make spares``
   * - 42
     - ``dont_touch`` stays in the database and blocks a later connection to a spare.
     - minor
     - A metal fix clears the flag on the spare it uses (:doc:`integration`, Spare cells). The 2.2 fix does so on
       its seven spares; the tie nets carry the flag too (row 44).
     - The 2.2 fix (``flow/metal_trig_both.tcl``, ``runs/metal_2_2.rst``)
   * - 43
     - The frozen check compares the fix with the 2.1 layout that ``make`` rebuilds, not the released one. The thread
       count could be set on the command line, and another count or tool version gives another placement, against
       which ``base_layers`` still passes.
     - serious
     - The thread count of the layouts is fixed in the Makefile. A digest of the released 2.1 base (every cell's
       name, master, place and orientation, fill included), written by ``scripts/base_digest.py`` from the release
       build of ``8a8d19c``, is committed as ``eco/base_2_1.digest``; the fix stage compares the rebuilt start
       with it and stops on a difference.
     - The fix stage's digest check, seen stopping on a start with one cell moved in every run of the stage;
       sign-off ``frozen``
   * - 44
     - Cutting a spare's input from its tie net is refused, because the tie nets are ``dont_touch``, and clearing
       the flag for good takes it off up to seven unused spares on the same net.
     - moderate
     - The fix clears the flag on a tie net only while it disconnects the pin, and sets it again. The spare guard
       (``flow/spare_guard.tcl``) holds every unused spare on tie nets of its own group with the flag on the nets
       and on the cell, and every used spare to its master and place.
     - The fix's stage log; the spare guard after the fix and on the final database; ``make test-spare-guard``
       (four bad cases fail)
   * - 45
     - No mutant of the draw may fall in the new logic, and the standard core stands at the bar (26 of 30), so one
       new survivor in the patched RTL fails sign-off, first seen in ``make signoff``.
     - moderate
     - ``acq_core_metal`` has faults of its own for the new logic (``TRIG_BOTH`` ignored, one cycle late, missing
       from the read answer, without its reset), and CI runs sign-off's lock, design, bench, coverage and mutant
       checks on it.
     - Sign-off ``faults`` and ``mutants`` on ``acq_core_metal``, in CI and in ``make signoff``
   * - 46
     - No bench run checks that ``TRIG_BOTH`` returns to 0 after ``rst_n``: a fix that left the flop's ``RESET_B``
       on its tie would pass every run.
     - minor
     - The ``resets`` runs set bit 5 in the ``CONFIG`` write before each reset, so its return to 0 is checked.
     - ``+test=resets`` on the patched RTL, its netlist and the fixed layout's netlist; fault
       ``metal_trig_both_no_reset``
   * - 47
     - T1: a target of no spare flop as the only load of its clock leaf cannot be met beside the 150 um reach of
       the spare groups and the rule that a spare flop is clocked from a root-gate net: 276 APB and control
       registers of the standard core are over 190 um from every register behind a root gate, so a group within
       150 um of them is at least 226 um from any leaf partner.
     - serious
     - The plan's section was withdrawn before work started, so spare flops keep their 2.1 leaves. The count of
       spare-only leaves was also corrected: 110 leaves with 144 flops on the standard core and 127 with 178 on the
       deep core, not 76. It stays an open item.
     - None; open item in the README
   * - 48
     - T2: reset groups filled to exactly 8 leave no reset load free for a metal fix; the 2.2 fix's first trial
       stopped on a reset branch at 9 loads.
     - moderate
     - At most 7 loads under each reset-tree buffer.
     - ``make tree-report`` on both final layouts (largest group), ``runs/trees_3_0.rst``
   * - 49
     - T3: applying the 2.2 patch as it stands leaves the deep core without ``TRIG_BOTH``, because the patch gates
       the bit by ring depth.
     - moderate
     - The depth gating is taken out of the RTL, model, case generator and bench; the deep core's cases are
       generated at depth 512 into ``tests/cases/deep`` and its ``ID`` reads ``0x4B46_0183``.
     - ``+test=edges``, ``+test=edgewrite`` and the ``resets`` runs of the deep list; the four ``trig_both_*``
       faults in ``signoff/acq_core_deep.toml``
   * - 50
     - T4: ``presetn``'s multiplexer drives one gate, so a tree rooted there has one load and the 37 APB registers
       stay on repair buffers while the target passes.
     - moderate
     - The ``pclk`` tree is rooted at ``apb_rst_n``, the AND of the two synchronized resets.
     - ``make tree-report`` (``apb_reset``: 37 flops)
   * - 51
     - T5: the ``scan_en`` tree did not survive the flow: built as 830 ``buf_4`` in four levels, it stood at 1,113
       buffers and inverters up to 13 deep after the placement, clock-tree and hold repairs.
     - moderate
     - The tree nets of both resets and ``scan_en`` are ``dont_touch`` from the build to the final layout, the
       buffers may be sized, and the builder sizes each buffer for 0.5 ns of slew so that no repair is needed.
     - ``make tree-report`` (buffers named by the builder, every tree net ``dont_touch``), ``make test-trees``;
       sign-off ``electrical``
   * - 52
     - T6: serpentine groups are not local: grouping the 2.2 placement in that order gives bottom groups up to
       937 um (standard) and 1,271 um (deep) wide where a band turns.
     - minor
     - Groups are cut by halving across the longer side until no two loads are more than 90 um apart (100 um on
       the final layout), for ``scan_en`` too, and cut again on the legal placement.
     - ``make tree-report`` (widest bottom group)
   * - 53
     - T7: three levels of buffers already cover 1,165 loads, and "1,170 registers" was 1,125 flops and 40
       clock-gate inputs (deep 1,132 and 41).
     - minor
     - At most 4 buffer levels; loads are counted as flops and other inputs.
     - ``make tree-report`` (levels, flops and others)
   * - 54
     - T8: the deep list took 39.7 s and 53.4 s in the 2.0 record and release runs against the 40 s guide, under
       the configuration's patience of 3.
     - minor
     - Both lists' times are measured on a quiet machine and in the release run, and reported.
     - Sign-off ``bench`` in the record and release runs, ``runs/release_3_0.rst``
   * - 55
     - K1: the trace read the trimmed layout, in offsets from the mean that the CIC's 2,300 registers move; builds
       of the same RTL differ by 25 to 50 ps, and the 2.1/3.0 pair differs in RTL, cut order and margin too.
     - serious
     - The trace reads the routed layout before the trim in absolute arrivals stage by stage; a build at density
       0.615 sizes the noise; the 3.0 netlist with and without the kept trees is the controlled pair.
     - ``make clock-trace``, ``scripts/clock_trace.py``; ``runs/clock_tree_3_1.rst`` (trace tables)
   * - 56
     - K2: most of the trim-to-sign-off gap lies between the flow's reading of the tree and sign-off's, which no
       trim pass sees.
     - serious
     - Traced: the two timers agree within 1 ps on one SPEF, while the flow's extractor and sign-off's read the
       deep core's branches 11 to 44 ps apart; routed and final layouts are now extracted with the extractor that
       sign-off runs. The deep core keeps the builder's own spacing (no delay chains).
     - ``runs/clock_tree_3_1.rst`` (timers and extractions by branch); sign-off ``clocks``
   * - 57
     - K3: the trim would still end with unmeasured changes: its moves are legalized, routed and cured after it
       measures them.
     - serious
     - The routed stage runs in passes (trim, hold repair, legalization, routing, antenna cure, extraction), at
       most three, the last measuring only; it stops on a pass with no move and fails where the written layout's
       spread differs from the trim's last figure by more than 3 ps.
     - ``flow/check_trim.tcl`` in ``make eco`` (seen failing at +6.7 ps with a trimming last pass and on a figure
       moved by 5 ps); sign-off ``clocks``
   * - 58
     - K4: one perturbed build cannot tell a robust tree from a fragile one.
     - serious
     - Three more builds of each core (density 0.61 and 0.63, and ``ID`` changed in the RTL), with the spread
       before the trim and sign-off's clock check of each.
     - ``runs/clock_tree_3_1.rst`` (robustness)
   * - 59
     - K5: a delay cell is too coarse for the trim and would blind the clock walkers.
     - serious
     - The trim sizes buffers and inverters only, so every walker follows the cells it touches; register moves
       to a neighbouring leaf were tried and dropped (a load moves a leaf by 5 to 10 ps).
     - ``make clock-report`` on the final layouts; ``runs/clock_tree_3_1.rst``
   * - 60
     - K6: the 0.090 ns target had no check.
     - minor
     - The sign-off goal stays 0.10 ns; the README lists any figure between 0.090 and 0.10 ns as open.
     - README targets table
   * - 61
     - K7: the standard core's "30 ps before the trim" came from a discarded build.
     - minor
     - Corrected; its loss is traced with the deep core's.
     - ``runs/clock_tree_3_1.rst``
   * - 62
     - K8: two candidate fixes did not fit the flow order.
     - minor
     - Measured: the builder places its cells on legal sites, the placement after it moves none, and the repair
       after it moves 11 of 2,828 by 12 um at most, so a later cut of the kept trees has nothing to give back.
       Holding the gates in place was tried and dropped (standard core 170 ps before the trim).
     - ``runs/clock_tree_3_1.rst``
   * - 63
     - G1: part 2 would reopen both signed-off 103 MHz cores by default, since no one can know a change's cost at
       103 MHz before a build.
     - serious
     - Every RTL change for the fast grade goes behind a parameter of ``acq_core`` whose default elaborates the 3.1
       logic (:doc:`spec/fast_grade`, RTL changes). The flow changes of part 1 either do nothing at 9.71 ns or are
       set for the fast grade alone (reset trees through inverters, Metal2 kept back), and one build of each
       103 MHz core at ``f8af3f3`` ends on the 3.1 record's final DEF byte for byte.
     - ``runs/fast_first_pass_4_0.rst`` (103 MHz cores); part 2's netlist comparison
   * - 64
     - G2: the two-cycle read fixes the ring banks' outputs but not their inputs.
     - serious
     - SRAM inputs budgeted per macro and pin group against the kit's setup tables, with a clock-offset window per
       macro (:doc:`spec/fast_grade`); a class per macro and pin group in the class tables; registers at the ring
       banks' and the FIFO's input pins planned (``SRAM_PIN_REGISTERS``). Measured on the first pass at +0.904 ns
       or more, not the -0.6 to -0.9 ns estimated from the 103 MHz slacks.
     - ``make classes-placed``, ``make classes-final``; ``runs/fast_trial_4_0.rst``, ``runs/fast_first_pass_4_0.rst``
   * - 65
     - G3: the trial floorplan on the standard die conflicts with the floorplan script.
     - serious
     - The trial die is derived at 53% of the fast grade's own synthesis in 3:2 (2075.52 x 1383.48 um), with the
       standard macro plan and the standard pins at their shares of each edge. That synthesis came out only 0.37%
       larger than at 9.71 ns, so the conflict did not arise this time.
     - ``make check-floorplan CORE=acq_core_fast`` in CI; ``runs/fast_trial_4_0.rst``
   * - 66
     - G4: ``m_axis_tready`` is captured by a clock gate's enable, not only by registers.
     - minor
     - Budgeted as a gate enable (:doc:`spec/fast_grade`, Ports); two classes, to the gate and to the registers
       (+0.843 and +0.361 ns on the first pass); the slice's arrangement planned (``SLICE_READY_DATA``).
     - ``make classes-final``; ``runs/fast_first_pass_4_0.rst``
   * - 67
     - G5: the lock before part 2 leaves a mutant survivor in new RTL no remedy.
     - minor
     - Tests for the planned changes added before the lock: the re-arm pair in the ``stop`` run (bank reads,
       writes and a held clear back to back in a drain and a hold-off, ``m_axis_tready`` toggling every cycle) and
       a loss flag in block queue entry 0 in ``overrun``. Sign-off's mutant check on the fast level: 26 of 30 and
       18 of 20 (25 of 30 before).
     - sign-off ``mutants`` on ``acq_core_fast``; :doc:`verification` (Release 4.0 tests before the lock)
   * - 68
     - H1: a survivor in the new RTL had no remedy under the bench lock.
     - serious
     - Sign-off's mutant check ran on all three levels once the parameters were written: standard 26 of 30 and
       18 of 20, deep 27 of 30 and 18 of 20 (both as in 3.1), fast 27 of 30 and 18 of 20. No survivor lies in the
       new RTL (the draw's one mutant there, mutant 0 of the fast level, is caught). Every survivor of the three
       levels is traced and listed in ``signoff/pending`` with the test that would catch it, for part 3 once the
       bench lock is released; the design was not changed for any of them.
     - sign-off ``mutants`` on all three levels; ``runs/fast_rtl_4_0.rst``; :doc:`verification`
   * - 69
     - H2: the 5% placed gate would freeze RTL that cannot hold part 3's margin.
     - serious
     - The loss traced for the lane multiply, packer, bank 0 address and stall classes: mostly the setup repair
       behind the clock tree, which sized 1,491 cells down while facing the unreachable ring read. Fixed at its
       cause (two-cycle read; the fast grade's repairs keep 0.3 ns and size nothing down). The RTL was frozen only
       after a routed build with every class other than the SRAM reads at +0.15 ns or more (lane multiply
       +0.475 ns, the least).
     - ``runs/fast_loss_4_0.rst``, ``runs/fast_rtl_4_0.rst``; ``make classes-final CORE=acq_core_fast``
   * - 70
     - H3: the planned slice change removed the ``m_axis_tready`` path with margin and kept the thin one.
     - serious
     - ``SKID_SELECT``: the port stays on the beat gate's enable and leaves the data select, which takes the skid
       word when ``skid_valid`` is set; the assertion that ``skid_valid`` implies ``m_axis_tvalid`` runs in every
       bench run. The port now reaches three endpoints (+0.691 ns to the gate, +1.096 ns to the valid flags).
     - class ``tready to registers`` in ``make classes-final``; the assertion in every bench run
   * - 71
     - H4: the threshold for the SRAM pin registers had the sign of the offset reversed.
     - minor
     - The decision taken on routed builds' class tables, which contain the offset: every SRAM input class at
       +0.78 ns or more, so no pin registers (:doc:`spec/fast_grade`, SRAM inputs).
     - ``runs/fast_rtl_4_0.rst``
   * - 72
     - H5: the banks' late window end was argued at the fast corner only.
     - minor
     - One window for all five SRAMs on the fast grade, no later than the capture registers and at most 0.30 ns
       before them, in both modes at all corners (:doc:`spec/fast_grade`, SRAM clock offsets). The clock report
       holds it from part 3; the offsets of the frozen RTL's first pass are recorded.
     - ``make clock-report CORE=acq_core_fast``; ``runs/fast_frozen_first_pass_4_0.rst``
