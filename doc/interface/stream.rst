Output stream
-------------

The core sends its captures on a 64-bit AXI4-Stream (``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tready``,
``m_axis_tlast``) in the ``clk`` domain. The stream carries blocks of 64 samples of one channel. Each block is
one header word followed by its coded samples, and the data is cut into bursts of exactly 512 beats (4 KiB), so
the DMA can store every burst in a 4 KiB page. :doc:`spec/capture` describes which blocks are sent and when.

Handshake
~~~~~~~~~

A beat is transferred on a rising edge of ``clk`` where ``m_axis_tvalid`` and ``m_axis_tready`` are both high. Once
``m_axis_tvalid`` is high it stays high, with ``m_axis_tdata`` and ``m_axis_tlast`` unchanged, until the beat is
transferred. The core never waits for ``m_axis_tready`` before raising ``m_axis_tvalid``. ``m_axis_tready`` may be
held low for any length of time. The core sends at most two beats in any four consecutive cycles. Nothing is lost
in the stream itself, but a hold-off longer than the bound in :doc:`spec/capture` (section Overwrite protection and
loss) makes the ring drop samples. All three outputs come
straight from registers. ``m_axis_tvalid`` is low during and after a reset of ``clk``.

``m_axis_tlast`` is high on beat 511 of every burst, counting beats from 0 after a reset. Every burst is full. The
end of a capture pads its last burst with a fill block (see below), so the beat count is back at 0 when a capture
ends, and the next capture starts a new burst.

Bit order
~~~~~~~~~

A block is a string of bits, sent most significant bit first. The first bit of a block is bit 63 of its first word,
the 64th bit is bit 0, and the 65th bit is bit 63 of the next word. Every field inside the string is also written
most significant bit first. A block always starts on a word boundary, and its last word is padded with zeros to
bit 0.

Block header
~~~~~~~~~~~~

The first word of every block is its header.

=======  ==========  =======================================================================================
bits     field       meaning
=======  ==========  =======================================================================================
63       ``F``       fill block. All other header bits are then 0.
62       ``T``       trigger block: the first block after the trigger set, whose first sample is the set that
                     follows the trigger set
61       ``L``       loss: samples of this channel were dropped between the previous block sent and this one
60       ``S``       short block: the last block of a capture cut short by a stop, with fewer than 64 samples
59:56    channel     channel number, 0 to 15
55:40    sequence    block index within the capture, modulo 65,536. Block 0 is the oldest pre-trigger block.
39:33    count       number of samples in the block, 1 to 64. It is 64 unless ``S`` is set.
32:28    ``k``       Rice parameter, 0 to 25
27:24    (zero)
23:0     set         number of the output set of the block's first sample, modulo 2\ :sup:`24`. Set 0 is the
                     first output set after the start.
=======  ==========  =======================================================================================

A data header is never zero and never has bit 63 set, so a reader can tell it from a fill header
(``0x8000000000000000``) and from the zero words that follow a fill header.

Coded samples
~~~~~~~~~~~~~

Let ``x[0]`` to ``x[n-1]`` be the ``n`` samples of the block, 24-bit two's complement. The header is followed by:

1. ``x[0]`` as 24 bits, verbatim (only if ``n`` is at least 1, which it always is).
2. ``x[1]`` as 24 bits, verbatim, if ``n`` is at least 2.
3. For ``i`` from 2 to ``n-1``, the Rice code of the residual ``r[i] = x[i] - 2 x[i-1] + x[i-2]``.
4. Zeros up to the end of the word.

The prediction uses only samples of the same block, so every block decodes alone. A residual lies between
-(2\ :sup:`25` - 2) and 2\ :sup:`25` - 2. It is mapped to an unsigned value ``u`` before coding:
``u = 2r`` for ``r >= 0`` and ``u = -2r - 1`` for ``r < 0``, so 0, -1, 1, -2 become 0, 1, 2, 3 and ``u`` always
fits in 26 bits.

The code of ``u`` with parameter ``k`` depends on ``q = u >> k``:

============  ===============================================================  ============
case          bits, in order                                                   length
============  ===============================================================  ============
``q < 16``    ``q`` ones, one zero, then the low ``k`` bits of ``u``           q + 1 + k
``q >= 16``   sixteen ones (escape), then ``u`` as 26 bits                     42
============  ===============================================================  ============

A decoder counts ones up to sixteen. Sixteen ones mean an escape. Otherwise the zero ends the unary part and ``k``
bits follow, giving ``u = q * 2^k + low bits``. The longest code of any residual is 42 bits.

One parameter serves the whole block. With ``m = n - 2`` residuals and ``S`` the sum of their ``u`` values, ``k`` is
0 when ``m`` is 0 or less, and otherwise the smallest ``k >= 0`` for which ``m * 2^(k+1) > S``. This is the
integer part of the base-2 logarithm of the mean of ``u`` (and 0 for a mean below 2). Because ``u`` is below
2\ :sup:`26`, ``k`` is never above 25. The two verbatim samples do not count in ``S``, so a large DC level does not
raise the parameter. A channel held at a constant 2,097,152 codes each of its 62 residuals in one bit, and a full
block takes 1 + 2 = 3 words.

Fill block
~~~~~~~~~~

A fill block closes the burst that is open when a capture ends. It is a fill header followed by zero words up to
and including beat 511 of the burst. If the capture ends exactly at a burst boundary, no fill block is sent, and if
only beat 511 is left, the fill block is the header alone.

Example
~~~~~~~

A stop leaves a short block of five samples of channel 6, block 2 of the capture, whose first sample is set 291
(``0x123``). The samples are -5, 3, 20, 30, 30.

=====  =====  =====  =====  ==================================  ======
``i``  ``x``  ``r``  ``u``  code (``k`` = 4)                    length
=====  =====  =====  =====  ==================================  ======
0      -5                   ``111111111111111111111011``        24
1      3                    ``000000000000000000000011``        24
2      20     9      18     ``10`` ``0010``                     6
3      30     -7     13     ``0`` ``1101``                      5
4      30     -10    19     ``10`` ``0011``                     6
=====  =====  =====  =====  ==================================  ======

Here ``m`` = 3 and ``S`` = 50. ``k`` = 3 gives 3 x 16 = 48, which is not above 50, and ``k`` = 4 gives 96, so
``k`` = 4. The block is 65 bits after its header, so the last bit spills into a third word that is padded with
zeros:

=====  ========================  ===========================================================
beat   ``m_axis_tdata``          content
=====  ========================  ===========================================================
0      ``0x1600020A40000123``    header: ``S`` = 1, channel 6, sequence 2, count 5, ``k`` = 4, set 0x123
1      ``0xFFFFFB00000389B1``    ``x[0]``, ``x[1]``, the codes of ``u`` = 18 and 13, and the first 5 bits of 19
2      ``0x8000000000000000``    the last bit of the code of 19, then padding
=====  ========================  ===========================================================

If these three words were beats 100 to 102 of a burst and the capture ended with this block, beat 103 would carry
the fill header
``0x8000000000000000``, beats 104 to 511 would be zero, and ``m_axis_tlast`` would be high on beat 511.
