Capture: ring, compressor, packer and output
============================================

The back half of the core keeps the last ``RING_DEPTH`` output samples of every channel in a ring of two SRAM banks,
256 in ``acq_core`` and 512 in ``acq_core_deep``. When a
trigger comes, it cuts the pre-trigger history and the samples that follow into blocks of 64 samples per channel,
compresses each block with a Rice code and sends the blocks on the AXI4-Stream in 4 KiB bursts.
:doc:`../interface/stream` gives the stream format. Everything here runs on the capture clock, except the AXI4-Stream
register slice, which has its own gate.

============  =====================================================================================================
module        what it does
============  =====================================================================================================
``acq_ring``  write buffers, bank arbiter, set counter, trigger point, block queue, overwrite protection, stall
              flag, start-up clear of the banks. Holds the two bank wrappers ``u_bank0`` and ``u_bank1``.
``acq_comp``  reads one block of one channel twice, chooses the Rice parameter, forms the codes
``acq_pack``  walks the channels of each block in order, builds the headers, packs the bits into words, pads the
              last burst
``acq_out``   the 512 x 64 output FIFO ``u_fifo`` and the AXI4-Stream register slice
============  =====================================================================================================

Ring
----

Output sets are numbered from 0, the first set after the start, and every channel's sample of set ``s`` goes to
ring position ``p = s mod RING_DEPTH``. One set counter serves all sixteen channels, so all channels of a set always
sit at the same position. Channels 0 to 7 are in bank 0 and channels 8 to 15 in bank 1 (bank = channel[3]). Each
64-bit word holds two consecutive positions of one channel:

==============  ======================================================================
item            value
==============  ======================================================================
bank            channel[3]
word address    {channel[2:0], p[7:1]}, 10 bits, or {channel[2:0], p[8:1]}, 11 bits, in the deep core
half            p[0]: even positions in bits 31:0, odd positions in bits 63:32
entry           {status[7:0], sample[23:0]}
status          bit 0 is 1 for a sample written since the start, bits 7:1 are 0
==============  ======================================================================

A bank holds ``4 x RING_DEPTH`` words, 1,024 in the standard core and 2,048 in the deep core. The ring has
``R = RING_DEPTH / 64`` block regions, 4 or 8, and a block of the capture always fills one whole region.

A stage-3 result of slot ``t`` carries channels ``t``, ``4+t``, ``8+t`` and ``12+t``, so it gives each bank a pair of
entries for two different words. The ring takes a result only in a cycle with ``s3_valid`` and ``lane_en`` high. A
set is complete when its slot-3 result has been taken, and the set counter then moves on. Each pair goes into its
bank's write buffer and is written with the byte mask, one entry per cycle.

Bank access
~~~~~~~~~~~

Each bank has one port. In every cycle it serves at most one of the start-up clear, a compressor read or a write
from the buffer. The compressor reads a bank in at most every other cycle, so a bank is free for a write in at least
one cycle of every two. In the standard core the read data is in the bank's read register one edge after the bank
samples the read. In the deep core it takes two: a read sampled at edge ``k`` loads the read register at edge
``k+2`` and at no other edge, and the bank is not read at edge ``k+1``, where a write may go (:doc:`../spec`,
Deep-memory core, gives the timing and the macro's behaviour). The compressor thus issues its reads at the same pace
in both cores and only waits one cycle longer for each one's data. Between reads and writes:

* During a drain of pre-trigger blocks (while the oldest block waiting to be coded is a pre-trigger block) a read
  goes first and the write waits.
* At all other times a waiting write goes first and the read waits.

The write buffer of each bank holds two pairs. The registered ``stall`` flag is high after every edge at which
either buffer holds two pairs, because such a buffer could not take the next pair. ``acq_ctrl`` drops ``lane_en``
while ``stall`` is high, so the lanes freeze at the next edge and the ring never has to refuse a result.
Stage-3 results of one set arrive about 250 cycles apart, and a buffer empties in at most four cycles even during a
drain, so the flag does not rise in normal operation. If two pairs ever arrive within four cycles, the stall lasts
at most four cycles. The expected peak stall duty is 0%, and any nonzero figure points to a fault in the schedule.

Trigger point
-------------

The trigger set ``n_t`` is the first set whose slot-3 result is taken in the cycle of the ``trigger`` pulse or
later. Because it is one set number for all channels, every channel's capture starts and ends at the same set, and
channels that the lanes finish at different times within a set are never shifted against each other.

With ``P = cfg_pretrig`` (0 to ``R - 1``, so 0 to 3, or 0 to 7 in the deep core) and ``N = cfg_post_blocks``, the
capture is cut into blocks of 64 sets. Block
``j`` holds sets ``F0 + 64j`` to ``F0 + 64j + 63`` of every channel, where ``F0 = n_t - 64P + 1``. Blocks 0 to
``P-1`` are the pre-trigger history, which ends with the trigger set, and block ``P`` starts with set
``n_t + 1``. The capture ends after block ``P + N - 1``. With ``N`` = 0 it runs until the stop. For example, a
trigger at set 1000 with ``P`` = 1 and ``N`` = 2 gives blocks of sets 937 to 1000, 1001 to 1064 and 1065 to 1128.

A trigger set below ``64P - 1`` gives pre-trigger sets below 0. Their samples are the
zeros that the start-up clear wrote, and the header's set field holds ``F0 + 64j`` modulo 2\ :sup:`24`.

=========================================================  ========================================================
event                                                      outcome
=========================================================  ========================================================
trigger while ``run`` is low (idle, clear, flush)          ignored
second trigger in the same run, during a drain, while      ignored. One run takes one capture, and a new capture
capturing or after the capture ended                       needs a stop and a start.
trigger in the cycle of a slot-3 take                      that set is the trigger set
stop (``flush``) before the trigger set is complete        no capture, nothing is sent
=========================================================  ========================================================

After the capture ends, the ring writes no more sets until the next start. These sets are not counted as lost.

Coding order
------------

Blocks are coded oldest first. Within one block index the packer takes the channels in order 0, 1, ... 15, so the
stream carries block 0 of channels 0 to 15, then block 1 of channels 0 to 15, and so on. The order is fixed and no
two blocks tie. A block is coded once all its sets are in the ring and no earlier block is waiting. The oldest
unread sample of channel ``c`` is thus the first sample of the oldest queued block, or of the next one once the
packer has passed ``c``, so the queue and the packer's channel number serve as the per-channel read pointers.

For each channel block the compressor reads the 64 samples once to choose ``k`` (first pass), the packer writes the
header, and the compressor reads them again and codes them (second pass). One channel block takes about 300 cycles,
and a block index of 16 channels about 4,800 cycles, or 4.8 sets. A drain of 192 pre-trigger samples (48 channel
blocks) thus takes about 14,400 cycles, or 14.3 sets, and the deep core's drain of 448 (112 channel blocks) about
33,600 cycles, or 33.4 sets. The second pass waits whenever fewer than 16 words are free
in the FIFO, and then simply resumes.

Overwrite protection and loss
-----------------------------

The ring positions of block ``j`` are also those of blocks ``j-R`` and ``j+R``, that is ``j-4`` and ``j+4`` in the
standard core and ``j-8`` and ``j+8`` in the deep core. A block must never be overwritten before all sixteen of its
channel blocks are coded, so the ring decides at the first set of every block of the capture, for all channels at
once:

* If the last block written on these positions (block ``j-R``, or an earlier one where ``j-R`` was dropped) has
  been coded for every channel, or there is none, block ``j`` is written.
* Otherwise every sample of block ``j`` is dropped, for every channel, and each dropped sample counts in
  ``ring_lost`` (four per stage-3 result). Block ``j`` is not sent, and its sequence number is missing from the
  stream.

The next block that is written carries ``L`` in the headers of all its channels. We decide per block and for all
channels together because the coding order keeps the channels within one block of each other, and whole dropped
blocks keep every block aligned across channels. A block is therefore protected from its first write until its
last sample is coded, which covers the time between its first read and its last code.

A hold-off of ``m_axis_tready`` fills the FIFO, after which the compressor waits and blocks stay uncoded. The
parameter rule keeps the mean quotient below 2, so the 62 codes of a block take at most 1,674 bits and a channel
block with its header at most 28 words. All sixteen channels of one block index thus take at most 448 words, which
always fit in the FIFO. A hold-off that starts at the trigger still lets block 0 be coded in full, and the first
block it can cost is block ``R+1``, which must wait for block 1. Block ``R+1`` starts ``64(R+1) - 64P`` sets after
the trigger set: ``320 - 64P`` in the standard core and ``576 - 64P`` in the deep core. Once ``m_axis_tready``
returns, emptying the FIFO and coding the rest of block 1 take at most about 6 sets, and the bounds below keep 8,
so the bound is ``64(R+1-P) - 8`` sets:

====================  ==========================================  ==========================================
``cfg_pretrig``       longest hold-off without loss, standard     longest hold-off without loss, deep core
====================  ==========================================  ==========================================
7                                                                 120 sets (120,700 cycles, about 1.17 ms)
6                                                                 184 sets
5                                                                 248 sets
4                                                                 312 sets
3                     120 sets (120,700 cycles, about 1.17 ms)    376 sets
2                     184 sets                                    440 sets
1                     248 sets                                    504 sets
0                     312 sets                                    568 sets
====================  ==========================================  ==========================================

The hold-offs count from the trigger set. A hold-off of at most 120 sets loses nothing wherever it starts, because
later in a capture fewer blocks are waiting. The bounds are for one hold-off in a capture. Several may lose samples
sooner, and any loss is counted and marked as below. For a hold-off that starts at or before the trigger set and
lasts past the first set of block ``j``, the outcome follows from ``W``, the number of stream words (headers
included) of the written blocks 0 to ``j-R`` of all channels.
If ``W`` is at most 480, block ``j`` is written. If ``W`` is above 515 (FIFO, slice and packer word register),
block ``j`` is dropped. The compressor stops issuing second-pass reads at 496 words in the FIFO, which decides the
cases in between. A lost block costs 1,024 samples, and the capture goes on with the next block whose ring
positions are free.

Stop
----

A stop arrives as the one-cycle ``flush`` pulse with ``run`` already low, so no further stage-3 result is taken. The
ring writes out its buffers, and a set that is not complete (slot 3 not taken) is discarded. Then:

1. If the open block of the capture has at least one complete set and is being written (not dropped), it becomes a
   short block with ``S`` set and a count of its complete sets, and is coded after the blocks before it.
2. When the last block is coded, the packer pads the open burst with a fill block, so the last beat carries
   ``m_axis_tlast``.
3. ``flush_done`` rises once the FIFO, the FIFO read pipeline and the register slice are empty, and stays high
   through the first cycle of the next clear.

A capture that ended by its block count has already padded its burst, so its stop only waits for the output to
empty. A stop before any trigger sends nothing, and a stop before the first set after the trigger set is complete
sends no block with ``T`` set. ``acq_ctrl`` starts a clear only after ``flush_done``, because the clear empties the
FIFO.

Start-up clear
--------------

While ``clear`` is high, the ring writes zeros to every word of both banks (1,024 each, or 2,048 in the deep core),
one word per cycle in each bank at the same time, and resets the set counter, write buffers, block queue, compressor,
packer and FIFO pointers. It then holds ``ring_clear_done`` high until ``clear`` falls. It is first high 1,024
cycles (2,048 in the deep core) after the first cycle with ``clear`` high. Stage-3 results and triggers are ignored during the clear. The register slice and its beat counter
are not touched, which is why the clear must follow ``flush_done``.

Clock gate terms
----------------

``acq_ctrl`` opens the capture gate for ``clear``, ``run`` and ``flush``, and otherwise on ``cap_busy``. The slice
gate opens for ``run`` and otherwise on ``slice_busy``. Both terms are combinational from registers of this part.

``cap_busy`` must be high whenever some register on the capture clock would change at the next edge, and it
falls as soon as the whole capture side only waits for FIFO room. Each unit gives a busy term of its own, which
falls only in a waiting state with nothing left in its pipeline. A unit leaves a waiting state only when FIFO room
appears or on a step of another unit, whose own term is high in that cycle. A FIFO read issued in cycle ``c``
loads the FIFO read register at edge ``c+2``, and the slice takes the word at edge ``c+3``, so ``acq_out`` adds
the read terms:

==================  ===========================================================================================
term                low only when all of these hold
==================  ===========================================================================================
``ring_busy``       both write buffers are empty
``comp_busy``       no read in flight and no sample, residual or code in the pipeline, and the compressor is
                    idle with no ``start``, has its parameter and no ``go``, or is in the second pass with fewer
                    than 16 words free in the FIFO
``pack_busy``       no piece being placed and no word for the FIFO, and the packer is idle with no block ready
                    and the capture not over, holds a header with fewer than 16 words free, waits for the
                    codes of a block, is padding a burst with the FIFO full, or is done
``cap_busy``        the three terms above are low, the FIFO is empty or the slice has no room (words in the
                    slice plus reads in flight two or more), and no FIFO read is in flight
``slice_busy``      the slice holds no word, the FIFO is empty and no FIFO read is in flight
==================  ===========================================================================================

A compressor read is in flight from the cycle that issues it until the edge that loads its data into the read
register, one edge later in the standard core and two in the deep core. In the deep core ``comp_busy`` therefore
stays high over both cycles of every read, because the load at edge ``k+2`` must happen even when nothing else on
the capture clock moves, and the read register is clocked by the capture gate like the rest of the compressor.

The block queue is not a term of its own. It changes only with a stage-3 result, a stop or the packer's
``block_done``, and a block that the packer can take keeps ``pack_busy`` high. Everything that needs no FIFO room
keeps the gate open until it is done: the first pass and the parameter search, the ring's write buffers, codes
still in the compressor pipeline, a word being placed, the first block start after a queue entry, and fill words
while the FIFO is not full. Only the second pass and the header wait for room, and the fill for a free word.

For example, a stop with ``m_axis_tready`` held low and two blocks queued goes on coding until the FIFO holds 497
words. The compressor then waits in its second pass, the packer waits for its codes, the slice holds two words and
``cap_busy`` falls, so only the slice stays clocked. When ``m_axis_tready`` returns, the slice gains room, the read
term reopens the capture gate, and the second pass resumes once the FIFO holds fewer than 496 words.

Each unit asserts that its registers hold at the next edge whenever its term is low, outside ``clear`` and the
steps that other units start (a code for the packer, and ``run``, ``flush`` and ``block_done`` for the ring). The
gate is open for other reasons in most such cycles, so a simulation with assertions enabled checks the waiting
states all through a run.

Outputs to control
------------------

=====================  =====  ===========================================================================
signal                 width  meaning
=====================  =====  ===========================================================================
``stall``              1      registered stall flag, see Bank access
``ring_lost``          3      samples dropped in this cycle (0 or 4), registered, one capture-gate event
``ring_clear_done``    1      the banks are cleared, high until ``clear`` falls
``flush_done``         1      the stop is complete and the output is empty, high through the first cycle of
                              the next clear
``cap_busy``           1      keep the capture gate open
``slice_busy``         1      keep the slice gate open
=====================  =====  ===========================================================================
