Lane schedule and filter histories
==================================

The three half-band stages run on four multiply-accumulate lanes that work in lock-step. Lane ``l`` owns channels
``4l`` to ``4l+3``, and the channel within the lane is its slot (channel ``4l + slot``). The sequencer
(``acq_seq``) broadcasts one history address, one coefficient and the first-tap and last-tap strobes to all four
lanes at once, so in every cycle each lane works on the same slot, stage and tap of its own channel. The
histories that the taps read live in two 512 x 64 macros (``acq_hist_mem``), each holding two lanes side by side
in one word.

The work is cut into segments, one per CIC set. Each time the CIC raises ``set_ready`` the sequencer starts a
segment, a fixed program of at most 81 history-port steps, and then waits for the next set. Because the schedule
is paced by the CIC and not by a fixed frame, it follows the modulator rate exactly (1,005.86 cycles per output
set on average). Eight segments make one output set. :doc:`datapath` gives the arithmetic of the stages.

History layout
--------------

The history address is ``{slot[1:0], region[6:0]}``. Each slot has 128 entries, split into three circular
buffers, one for the input of each stage:

========  ===========  =======  =================================================  ======================
region    entries      depth    holds                                              an output reads
========  ===========  =======  =================================================  ======================
1         0 to 15      16       CIC samples ``x[i]`` at entry ``i mod 16``         15 inputs
2         16 to 47     32       stage-1 outputs ``x2[m]`` at ``16 + m mod 32``     27 inputs
3         48 to 127    80       stage-2 outputs ``x3[p]`` at ``48 + p mod 80``     79 inputs
========  ===========  =======  =================================================  ======================

The word of macro ``k`` is ``{8'h00, lane 2k+1, 8'h00, lane 2k}``, a 24-bit sample in the low bits of each 32-bit
half. Every write is a full-word write, so both lanes of a macro write their own value for the same slot and
entry in the same step. The spare bytes are written as zero and never read. Four slots of 128 entries fill the
512 words exactly, which is why the RTL refuses any lane count other than four at elaboration: two or three lanes
would need eight or six slots per lane.

A tap ``k`` of an output whose newest input is ``x[i]`` reads entry ``(i - k) mod depth`` of the region. The
coefficient package lists only the non-zero taps (``S1_K``, ``S2_K``, ``S3_K``), and the sequencer subtracts the
listed ``k`` from the newest entry. Regions 1 and 2 wrap by dropping bits, and region 3 adds 80 when the
difference is negative.

What each segment computes
--------------------------

The segments are numbered ``g`` from 0, the first set after the start-up clear. Segment ``g`` brings CIC sample
``x[g]`` of every channel. With ``g = 8n + j``, it computes:

====  ============  ==============================  ==========================  ==========================
j     type          stage 1 (two outputs)           stage 2 (one output)        stage 3 (one output)
====  ============  ==============================  ==========================  ==========================
0     short         slots 2 and 3, ``y1[4n-1]``     slot 0, ``y2[2n-1]``        none
1     long          slots 0 and 1, ``y1[4n]``       slot 1, ``y2[2n-1]``        slot 0, ``y3[n-1]``
2     short         slots 2 and 3, ``y1[4n]``       slot 2, ``y2[2n-1]``        none
3     long          slots 0 and 1, ``y1[4n+1]``     slot 3, ``y2[2n-1]``        slot 1, ``y3[n-1]``
4     short         slots 2 and 3, ``y1[4n+1]``     slot 0, ``y2[2n]``          none
5     long          slots 0 and 1, ``y1[4n+2]``     slot 1, ``y2[2n]``          slot 2, ``y3[n-1]``
6     short         slots 2 and 3, ``y1[4n+2]``     slot 2, ``y2[2n]``          none
7     long          slots 0 and 1, ``y1[4n+3]``     slot 3, ``y2[2n]``          slot 3, ``y3[n-1]``
====  ============  ==============================  ==========================  ==========================

In general, segment ``g`` computes stage-1 output ``floor((g-1)/2)`` of slots 0 and 1 when ``g`` is odd and of
slots 2 and 3 when it is even, stage-2 output ``floor(g/4) - 1`` of slot ``g mod 4``, and in odd segments
stage-3 output ``floor(g/8) - 1`` of slot ``(g mod 8 - 1) / 2``. Output set ``q`` therefore leaves in slot order
0, 1, 2, 3 from segments ``8q+9``, ``8q+11``, ``8q+13`` and ``8q+15``, and ``set_done`` comes with slot 3.

As an example, segment 13 (n = 1, j = 5) writes ``x[13]``, computes ``y1[6]`` of slots 0 and 1 (its newest input
is ``x[13]``, written four steps earlier), ``y2[2]`` of slot 1 (newest input ``y1[5]`` of slot 1, written back in
segment 11) and ``y3[0]`` of slot 2 (newest input ``y2[1]`` of slot 2, written back in segment 10).

Every output reads only inputs that earlier segments wrote back, apart from the CIC samples, which the same
segment writes in its first four steps. Stages 2 and 3 always come at least one segment after their newest input
was written back. This is what lets every write-back trail its last tap by the lane latency without a
read-after-write hazard. The depths are the smallest that hold every input until its
last read:

* Region 1: ``y1[m]`` of slots 2 and 3 is computed after ``x[2m+2]`` has been written, so 15 inputs plus the new
  one need 16 entries.
* Region 2: the newest stage-1 output written before ``y2[p]`` is read is at most ``y1[2p+2]``, well inside 32.
* Region 3: segment ``8q+15`` writes back ``y2[2q+2]`` of slot 3 in the same segment that computes ``y3[q]`` of
  slot 3 from ``x3[2q-77]`` to ``x3[2q+1]``, so the 79 inputs and the new value need 80 entries.

The first segments after the clear also compute outputs with negative indexes (``y1[-1]``, ``y2[-1]`` and
``y3[-1]``). Their inputs are the zeros of the clear and their results are zero, which is what the stage
arithmetic defines for ``x[i]`` with ``i < 0``. The stage-3 results of segments 1, 3, 5 and 7 are not issued, so
``s3_valid`` first rises for output set 0 in segment 9.

Step program
------------

A segment runs one of two programs, long for odd ``g`` and short for even ``g``. The steps are cycles of the lane
clock, counted from the first address that the segment puts out.

===========  ============================================================  ============================================
steps        long segment (g odd)                                          short segment (g even)
===========  ============================================================  ============================================
0 to 3       write the CIC sample of slots 0 to 3 into region 1,           same
             entry ``g mod 16``, with ``set_take`` on step 3
4 to 12      stage 1, slot 0, 9 taps                                       stage 1, slot 2
13 to 21     stage 1, slot 1, 9 taps                                       stage 1, slot 3
22           write back the stage-1 result of slot 0 into region 2         slot 2
23 to 37     stage 2, slot ``g mod 4``, 15 taps                            same
38           write back the stage-1 result of slot 1 into region 2         slot 3
39 to 79     stage 3, slot ``(g mod 8 - 1) / 2``, 41 taps                  no access (39 to 44)
80           write back the stage-2 result into region 3                   the same write, at step 45
===========  ============================================================  ============================================

Each write-back comes after the taps of the next output, when the lane has the result ready and before the next
result replaces it. Only the last write-back of a short segment has nothing to hide behind and waits six idle
steps for its result.

Lane pipeline
-------------

A tap whose address leaves the sequencer at edge E0 moves through the following registers. All of them are on the
lane clock, so a stall freezes the pipeline, the macros included, and it resumes where it stopped.

=====  =====================  ==========================================================================
edge   module                 register
=====  =====================  ==========================================================================
E0     ``acq_seq``            address, enable, write and write source, driven to both macros
E1     ``acq_hist_mem``       the same, and the write data, registered beside each macro's pins
E2     macro                  read or write
E3     ``acq_sram_512x64``    read word, registered beside the pins
E3     ``acq_seq``            coefficient (``acq_coef_rom``) and the first and last strobes
E4     ``acq_lane``           lane copies of the history sample, coefficient and strobes
E5     ``acq_lane``           two partial products, for coefficient bits 19 to 10 and 9 to 0
E6     ``acq_lane``           product, 44 bits
E7     ``acq_lane``           accumulator, loaded with 2^18 plus the product on the first tap
E8     ``acq_lane``           result, ``sat24(accumulator >>> 19)``, after the last tap, with ``s3_valid``
=====  =====================  ==========================================================================

Starting the accumulator at 2^18 folds the rounding into the sum, and the result register only shifts and
clamps. The accumulate loop is one 48-bit add behind a two-way select. The coefficient is zero in every cycle
without a tap, so the multipliers and the accumulator hold still between outputs.

A write-back at step ``w`` takes the lane result at E1 of that step, ``w + 1``. It must therefore come at least 8
steps after the last tap of its output, and the next output's last tap must come no earlier than ``w - 7``. The
program above meets both with room to spare (for example, the slot 0 result of stage 1 is ready at step 20 and
written at step 22). The RTL checks at elaboration that the tap counts leave room for this.

Write data
~~~~~~~~~~

``acq_hist_mem`` chooses the write data in front of its pin registers. For the four sample writes it takes the
CIC sample of the addressed slot from ``set_data``, for a write-back the two lanes' results, and during the
clear zero. The slot select is the slot field of the broadcast address. ``set_take`` rises with the address of
step 3, so the CIC lets go of the set at the same edge at which the last sample is registered at the pins. A new
set committed at that edge can no longer disturb it.

Cycle budget
------------

Per lane and per output set of 16 channels:

===============================================  ===========  ===========
work                                             per segment  per set
===============================================  ===========  ===========
stage 1, 4 channels x 4 outputs x 9 taps         18           144
stage 2, 4 channels x 2 outputs x 15 taps        15           120
stage 3, 4 channels x 1 output x 41 taps         41 or 0      164
writes (CIC samples, stage-1 and stage-2         7            56
results)
total                                            81 or 40     484 of 1,006 (48.1%)
===============================================  ===========  ===========

``lane_busy`` is high in every cycle in which a tap or a write leaves the sequencer, so the lanes read as 48.1%
busy while running.

Stall margin
------------

A set waits in the CIC's one-set buffer until the sequencer takes it, and the next set arrives eight strobes
later, 125 or 126 cycles at the nominal rate and never less than 120. The sequencer starts a segment at the first
edge at which it sees ``set_ready``, takes the set six cycles later, and is free for the next segment 81 cycles
(long) or 46 cycles (short) after the start. A stall inside a segment delays nothing as long as the segment still
ends before the next set arrives:

===============  ===========  ====================================  ====================================
segment          sequencer    stall that delays nothing, set        the same, set period 125.73
                 cycles       period 120                            (average)
===============  ===========  ====================================  ====================================
long             81           39                                    44.7
short            46           74                                    79.7
===============  ===========  ====================================  ====================================

Longer stalls are absorbed by the buffer, as long as no set is overwritten before it is taken. Over an output set
the segments need 4 x 81 + 4 x 46 = 508 of 1,005.86 cycles, so a steady stall duty of up to 49% is absorbed, and a
later segment starts as soon as the one before it ends. A single stall is limited by the set that waits during
it. If it begins before a waiting set is taken, it must end within ``T - 7`` cycles of that set's arrival, where
``T`` is the time to the next set (113 cycles at the shortest period), or the next set overwrites it and the CIC
reports 16 lost samples.

Start-up clear
--------------

While ``clear`` is high the sequencer writes zeros to all 512 words of both macros, one word per cycle, and it
holds its segment counter, step counter and every pipeline strobe at zero and ignores ``set_ready``. The last
write reaches the macro three cycles after it is issued, and ``hist_clear_done`` rises 515 cycles after
``clear``, staying high until ``clear`` falls. The first segment after the clear is segment 0.

A stop simply stops the lane clock, in mid-segment if need be. Nothing in the lanes or the sequencer is flushed,
because the next start clears them.

Outputs
-------

Every output but ``hist_clear_done`` is a register on the lane clock. An event stays visible while the clock is
stopped, so a receiver takes it only in a cycle with ``lane_en`` high. ``hist_clear_done`` is the sequencer's
clear count gated by ``clear`` itself, so it falls with ``clear``.

===================  =====  =================================================================================
signal               bits   meaning
===================  =====  =================================================================================
``s3_valid``         1      stage-3 results of the four lanes are in ``s3_data`` (one cycle of the lane clock)
``s3_slot``          2      their slot, 0 to 3 in that order within an output set
``s3_data``          96     lane ``l``'s result for channel ``4l + s3_slot`` in bits ``24l+23`` to ``24l``
``set_done``         1      with ``s3_valid`` of slot 3, the output set is complete
``lane_busy``        1      a tap or a history write was issued in this cycle
``set_take``         1      to the CIC, the waiting set has been written into the histories
``hist_clear_done``  1      the clear has written every history word, high until ``clear`` falls
===================  =====  =================================================================================

``s3_data`` is the lanes' result register, which also holds stage-1 and stage-2 results in other cycles, so it is
meaningful only with ``s3_valid``.

Module ports
------------

``acq_seq`` (parameter ``LANES``, which must be 4):

===================  =====  =====  ==========================================================================
port                 dir    bits   meaning
===================  =====  =====  ==========================================================================
``clk``              in     1      lane clock
``rst_n``            in     1      core reset, asserted low, asynchronous assertion
``clear``            in     1      start-up clear, level
``set_ready``        in     1      from the CIC, a set waits
``set_take``         out    1      to the CIC
``hist_address``     out    9      broadcast address ``{slot, region}``
``hist_enable``      out    1      a read or a write in this step
``hist_write``       out    1      a write in this step
``hist_sample``      out    1      the write takes the CIC sample of the addressed slot
``hist_result``      out    1      the write takes the lane results
``coefficient``      out    20     broadcast coefficient, zero without a tap
``first``            out    1      first tap of an output
``last``             out    1      last tap of an output
``s3_valid``         out    1      see Outputs
``s3_slot``          out    2      see Outputs
``set_done``         out    1      see Outputs
``lane_busy``        out    1      see Outputs
``hist_clear_done``  out    1      see Outputs
===================  =====  =====  ==========================================================================

``acq_lane``:

===============  =====  =====  ==================================================================
port             dir    bits   meaning
===============  =====  =====  ==================================================================
``clk``          in     1      lane clock
``rst_n``        in     1      core reset
``history``      in     24     the lane's half of the history read word
``coefficient``  in     20     broadcast coefficient
``first``        in     1      broadcast first-tap strobe
``last``         in     1      broadcast last-tap strobe
``result``       out    24     result register, the lane's part of ``s3_data``
===============  =====  =====  ==================================================================

``acq_hist_mem`` (``u_hist0`` holds lanes 0 and 1, ``u_hist1`` lanes 2 and 3):

==================  =====  =====  ===============================================================
port                dir    bits   meaning
==================  =====  =====  ===============================================================
``clk``             in     1      lane clock
``rst_n``           in     1      core reset
``address``         in     9      broadcast address
``enable``          in     1      broadcast enable
``write``           in     1      broadcast write
``write_sample``    in     1      broadcast write source, CIC sample
``write_result``    in     1      broadcast write source, lane results
``samples``         in     192    the two lanes' eight channels of ``set_data``, lower lane first
``result_low``      in     24     result of lane ``2k``
``result_high``     in     24     result of lane ``2k+1``
``history_low``     out    24     read sample of lane ``2k``
``history_high``    out    24     read sample of lane ``2k+1``
==================  =====  =====  ===============================================================

``acq_coef_rom`` takes the stage (1 to 3, or 0 for no tap) and the tap's position in its stage's list, and
registers the coefficient. It sits inside ``acq_seq`` as ``u_rom``.

Implementation notes
--------------------

The broadcast leaves the sequencer from registers and is registered again beside each macro and in each lane, so
no path crosses the floorplan with logic on it. The four lanes' copies of the coefficient and strobes and the two
macros' copies of the address are equal by construction, and synthesis must keep them apart, as it must keep the
lanes as separate modules.

A trial synthesis at the slow corner built the four lanes, the sequencer and the two history wrappers from about
12,500 cells, 1,276 of them flip-flops, with each lane about 2,700 cells. Built alone against a 4.5 ns clock, the
lane met timing by synthesis' layout estimate, so each multiplier stage and the accumulate loop fit in well under
half the period. These are estimates before placement.

Verification
------------

Two unit simulations checked the schedule with the kit's functional SRAM models, filled with random values before
the clear. In the first, the CIC fed the sequencer, the four lanes and both history wrappers from modulator words,
and every output was compared bit for bit with ``model/filters.py`` for all 16 channels over 75 output sets, with
strobe gaps of 15 to 17 cycles (15.716 on average) and random stalls of up to 31% of the cycles. The second fed CIC
samples directly, among them full-scale square waves that saturate all three stages, and compared them with the
same stage arithmetic. It added a stop in mid-segment followed by a second clear and start, a steady stall duty of
48%, and single stalls at the worst point of a segment.

Both measured 1,005 to 1,007 cycles per output set, following the strobes, 48.1% lane busy and a longest segment
of 81 lane cycles. A steady stall duty of 50% lost sets, as the budget above predicts, and so did a single stall of
120 cycles that began before the take. These simulations are not part of the repository.
