Capture gate with a beat waiting
================================

The project's own checks in the first ``make signoff`` from a clean copy passed the idle power check with the
output flushed but failed it with acquisition stopped and a beat waiting on ``m_axis_tready``::

  idle power, flushed     pass, 2.104 of 26.335 mW (8.0%)
  idle power, beat waits  fail, 8.862 of 26.335 mW (33.7%)

The specification's limit is 15% in every stopped state.

Cause
-----

In the workload's wait window the stop has been taken, the FIFO stands at 497 words, two blocks are still queued
in the ring, the compressor waits in its second pass for FIFO room and the packer waits for its codes. Nothing
changes on the capture clock, yet the gate stayed open, because ``cap_busy`` took the busy terms of the ring, the
compressor and the packer as they were: a non-empty block queue, a compressor that is not idle, and a packer
between a block start and its last word. Every one of them is true while the units only wait for room. A count of
capture-clock edges in the RTL run gave 8,000 in the 8,000 cycles of the window, so the ring, compressor, packer
and the FIFO side of the output (about 1,300 flops in the synthesized netlist) were clocked throughout.

Fix
---

Each unit's busy term now falls in its waiting states, and only there. A waiting state is one that the unit leaves
only when FIFO room appears or on a step of another unit, whose own term is high in that cycle:

* ring: busy only while a write buffer holds a pair. The queue changes only with a stage-3 result, the stop or
  the packer's ``block_done``.
* compressor: waiting when idle without ``start``, holding its parameter without ``go``, or in the second pass
  without room, and only with its read and code pipeline empty. The first pass and the parameter search never wait.
* packer: waiting when idle with no block ready and the capture not over, in the header state without room, while
  the codes of a block come in, while padding a burst with the FIFO full, or when done, and only with no piece
  being placed and no word for the FIFO.

``acq_out`` keeps its FIFO read terms, so a read that the slice has room for reopens the gate when
``m_axis_tready`` returns, and the second pass resumes below 496 words. Each unit also asserts that its registers
hold at the next edge whenever its term is low. The gate-term section of the capture chapter states the rule.

A first form of the packer's term also tested the compressor's parameter and code outputs. Its synthesized cell
area was 533,450 um2, which stopped the floorplan because the frozen outline takes only 532,318 to 533,018 um2.
The form that was kept leaves those to the compressor's own term and came to 532,686 um2. Synthesis moved the lane
areas by up to 320 um2 each between these runs although the lanes did not change, so any later RTL change may
meet the same stop.

Checks
------

The bench as sign-off builds it (lock, design and bench) passed all ten runs. A scratch copy of the bench was also
built with assertions on, once with the real gate and once with the capture gate forced open. With the gate open,
every register of the ring, its banks, the compressor, the packer and the FIFO side, and the three SRAM enables,
were compared at each edge where the new enable would have been low. Across all nine tests and the random-reset
sweep nothing changed there except ``u_ring.final_block`` at the first edge after a reset, which the previous terms
show in the same way. That register loads a value from the configuration, and the clear refreshes it before a run
uses it. No assertion failed.

Four altered forms of the terms (the first pass counted as waiting, the second pass waiting with room, the header
waiting with room, the fill waiting before the FIFO is full) each failed an assertion in the workload, stop and
mid-set runs. Dropping the ring's term was caught by neither check, because no test stops with a pair in a write
buffer while everything else is idle. The four-state reset check passed, and sign-off's mutant check passed with
three survivors of 30 over all modules and one of 20 in control logic, none of them in the new terms.

``make idle-power`` then rebuilt the layout from synthesis and ran the power check. The workload passed on the
routed netlist, and the check passed::

  idle_power: load 653.4 to 1333.9 us, standard cells 26.240 mW
  idle_power: idle 1360.8 to 1438.5 us, standard cells 2.198 mW
  idle_power: wait 2759.3 to 2836.9 us, standard cells 3.339 mW
  idle_power: wait is 12.7% of full load, within 15%

=======================================  =================  =================
Figure                                   Before             After
=======================================  =================  =================
capture-clock edges, wait window (RTL)   8,000 of 8,000     736 of 8,000
capture-clock edges, idle window (RTL)   0 of 8,000         0 of 8,000
standard cells, full load                26.335 mW          26.240 mW
standard cells, stopped and flushed      2.104 mW (8.0%)    2.198 mW (8.4%)
standard cells, stopped, beat waiting    8.862 mW (33.7%)   3.339 mW (12.7%)
synthesized cell area                    532,933 um2        532,686 um2
=======================================  =================  =================

The 736 edges left in the wait window are real work. The window opens 3,000 cycles after the stop, but the flush
still codes four channel blocks into the FIFO (from 409 to 497 words) until about 7.1 us into the window. The
flushed figure moved with the new layout, since every gated clock is stopped in that window in both builds.

The routed layout's own reports give a setup slack of 1.209 ns at the slow corner, a hold slack of 0.056 ns at
the fast corner and no router DRC violations. Sign-off's slack, equivalence and gate-level checks were not run on
this layout.
