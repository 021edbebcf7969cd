Decimation data path
====================

Each of the sixteen channels is decimated by 64 in four steps. A fourth-order CIC decimator by 8 turns the
6.5536 MHz bit stream into 819.2 kS/s, and three fixed half-band filters halve the rate three times, down to
102.4 kS/s. The CIC (``acq_cic``) runs all sixteen channels in its own hardware. The half-band stages run on the
four lanes, one tap per cycle, in the schedule that :doc:`schedule` describes. This chapter fixes the arithmetic of
every step exactly, so that the reference model ``model/filters.py`` and the RTL agree bit for bit, and it gives
the coefficients and the response that they achieve.

Samples are 24-bit two's complement everywhere after the CIC. Full scale of the modulator (a stream of all ones)
maps to 2^22, half of the 24-bit range, so the half-band stages have 6 dB of headroom for their overshoot.

CIC decimator
-------------

Arithmetic
~~~~~~~~~~

A bit counts as +1 when it is 1 and as -1 when it is 0. The strobes are numbered from 0, the first strobe that the
CIC accepts after the start-up clear. Strobe ``n`` carries bit ``b[n]`` of each channel, and on it the four
integrators of the channel advance together, each adding what its predecessor held before the strobe::

    I1 <- I1 + x[n]      where x[n] = +1 or -1
    I2 <- I2 + I1
    I3 <- I3 + I2
    I4 <- I4 + I3        (all right-hand sides taken before strobe n)

After strobe ``8j+7`` the value of ``I4`` is the decimated value ``v[j]``. Four combs follow at the decimated
rate, each subtracting its own input of the previous sample (``c0 = v``, ``ck[j] = c(k-1)[j] - c(k-1)[j-1]``).
The CIC result ``y[j] = c4[j]`` enters the 24-bit format shifted left by 10. All integrators and all comb
histories are zero after the clear.

The gain at DC is 8^4 = 4096, so ``y`` lies between -4096 and +4096 and the output between -2^22 and +2^22.
The integrators grow without bound, but the combs only form differences, so every register can wrap. The result
needs 8,193 values, so 14 bits (modulo 16,384) are enough, and every integrator, comb history and pipeline
register of the CIC is 14 bits wide. A wider word would give the same results.

Written as a filter, the same CIC is one FIR on the +-1 input with the 29 taps ``g`` of four length-8 boxes in
cascade (1, 4, 10, 20, 35, 56, 84, 120, 161, 204, 246, 284, 315, 336, 344, 336, ..., 1)::

    y[j] = sum over k = 0..28 of g[k] * x[8j + 4 - k]      with x[i] = 0 for i < 0

The offset of 4 rather than 7 comes from the three integrators that add their predecessor's old value. Because
everything starts from zero, this form holds from the first sample on, which makes it a convenient check. For
example, a stream of all ones gives ``y`` = 70, 1540, 3766 and then 4096 for ever, because the first samples see
only the first 5, 13 and 21 taps. The model's self-test compares the two forms.

Hardware
~~~~~~~~

``mod_data`` and ``mod_valid`` are registered on entry. A strobe counts when the entry register takes
``mod_valid`` high at an edge where ``clear`` is low. In the next cycle all 64 integrators of the sixteen channels
update at once. A three-bit phase counter marks strobe ``8j+7``, and one cycle after its update the sixteen ``I4``
values are copied into a snapshot shift register of 16 words.

One comb pipeline serves all channels. Its four stages each take one cycle and work on channels 0 to 15 in
successive cycles, reading channel ``c`` from the head of the snapshot while the fourth stage appends the result of
channel ``c - 3`` at its tail. Each stage keeps its previous values in a ring of 16 words that turns once per set,
so the value of the channel at hand is always at the head. After 19 shifts the snapshot holds the sixteen results
in channel order, and in the next cycle they are committed to the set buffer. The comb reads only the snapshot, so
a strobe that arrives during the sweep changes nothing in it.

=================================================  ======================
event                                              edge
=================================================  ======================
strobe ``8j+7`` sampled by the entry register      ``e``
integrators updated                                ``e+1``
snapshot loaded                                    ``e+2``
comb sweep, 16 channels through 4 stages           ``e+3`` to ``e+21``
set committed, ``set_ready`` high                  ``e+22``
next snapshot, at the earliest                     ``e+122``
=================================================  ======================

The strobe never comes closer than 15 cycles, so the next snapshot is at least 8 x 15 = 120 cycles after this
one, and the comb is idle for about 100 of them. An assertion in the RTL checks that a snapshot never starts while
the comb is busy.

The CIC holds 2,314 flip-flops, of which the integrators and the comb rings take 896 each, and the snapshot and the
buffer 224 each.

Set buffer
~~~~~~~~~~

The buffer holds one set of 16 samples for the sequencer. ``set_data`` is stable while ``set_ready`` is high and
changes only at a commit.

==================  =============================================================================================
case                behaviour
==================  =============================================================================================
take                ``set_take`` high in a cycle with ``lane_en`` high takes the set, and ``set_ready`` falls
commit              a new set is committed and ``set_ready`` rises
take and commit     in the same cycle, the old set is taken and the new one waits, so nothing is lost
commit, no take     the waiting set is overwritten, its 16 samples are lost, and ``cic_lost`` is high for one
                    cycle
clear               ``set_ready`` and ``cic_lost`` fall, and the integrators, comb rings and phase return to zero
==================  =============================================================================================

``set_take`` comes from a register on the lane clock, which stops during a stall, so the CIC counts it only in a
cycle with ``lane_en`` high. A set must therefore be taken within eight strobes of its commit, 125 or 126 cycles
at the nominal rate and never less than 120. The sequencer takes each set at the start of its segment, and what
is left of the segment, about 44 cycles, is the margin for stalls (:doc:`schedule`). Each pulse of ``cic_lost``
stands for 16 lost samples.

Ports
~~~~~

=============  =====  =====  =======================================================================
port           dir    bits   meaning
=============  =====  =====  =======================================================================
``clk``        in     1      CIC clock from the CIC gate, running during the clear and while running
``rst_n``      in     1      core reset, asserted low, asynchronous assertion
``clear``      in     1      start-up clear, synchronous, level
``mod_data``   in     16     channel ``c`` on bit ``c``, sampled with ``mod_valid``
``mod_valid``  in     1      modulator strobe, at least 15 cycles apart
``lane_en``    in     1      enable of the lane clock for the next edge
``set_take``   in     1      the sequencer takes the waiting set
``set_ready``  out    1      a set waits in the buffer
``set_data``   out    384    channel ``c`` in bits ``24c+23`` to ``24c``, already shifted left by 10
``cic_lost``   out    1      a waiting set was overwritten
=============  =====  =====  =======================================================================

Half-band stages
----------------

Each stage filters and decimates by 2. Stage ``s`` has taps ``h[k]`` for k = 0 to N-1 (N = 15, 27 and 79) in Q1.19,
so a tap is worth ``h[k] / 2^19``. Output ``m`` of a channel is::

    y[m] = sat24((sum over k of h[k] * x[2m + 1 - k] + 2^18) >>> 19)

where ``>>>`` is an arithmetic shift (a floor), ``sat24`` clamps to -2^23 and 2^23 - 1, and ``x[i]`` is zero for
``i < 0`` because the start-up clear writes zeros into the history macros. Output ``m`` exists once ``x[2m+1]`` has
arrived. The input of stage 1 is the CIC output, the input of stage 2 is the output of stage 1, and so on, and the
core's output set ``n`` holds stage-3 output ``n`` of the sixteen channels. It needs CIC sample ``8n+7``, so output
set ``n`` is computed in the eight CIC sets from ``8n`` to ``8n+7``.

Rounding is half up, not away from zero. In stage 1 an input of +1 that meets only the centre tap (2^18) gives
+0.5 and rounds to 1, while -1 gives -0.5 and rounds to 0.

The product of a 24-bit sample and a 20-bit tap has 43 bits plus sign. The absolute taps of a stage sum to at most
1.72, so the sum of products stays below 2^43 and the 48-bit accumulator never overflows. The lanes only visit the
non-zero taps (9, 15 and 41), because every other tap of a half-band is exactly zero.

The absolute tap sums bound how far each stage can grow a signal. The CIC output stays within 2^22, so stage 1
stays within 0.63 x 2^23 and stage 2 within 0.86 x 2^23, and neither can saturate. The bound for stage 3 is
1.48 x 2^23, so it may saturate on inputs near full scale with strong content around 51.2 kHz.

Coefficients
------------

``scripts/gen_coef.py`` designs the three filters and writes them into ``rtl/acq_coef_pkg.sv`` (the non-zero taps
as ``S1_COEF``, ``S2_COEF`` and ``S3_COEF``, with their indices ``S1_K``, ``S2_K`` and ``S3_K``) and into
``model/coefficients.py``. Both files are generated, and ``python3 scripts/gen_coef.py --check`` fails if either
differs from what the script would write.

Every stage passes 0 to 42 kHz and rejects the band that would fold onto it at its output rate. For a half-band
filter the stopband edge is then the input rate's half minus 42 kHz. The analysis band is 40 kHz (102.4 kS/s divided
by 2.56). We keep a 2 kHz margin above it because at a 40 kHz edge the 79-tap filter's design floor lies so far
below the 20-bit quantization floor that its two outer taps round to zero.

The design uses the half-band form directly. The centre tap is 1/2, every even offset from the centre is zero, and
the taps at odd offsets are fitted so that the response over the stopband is as close to zero as possible in the
minimax sense (least squares, reweighted until the error is equiripple). The response at half the input rate is
held at exactly zero, which makes the DC gain exactly one. The taps are then rounded to 20 bits, and the rounding is
corrected so that the integer taps sum to exactly 2^19. A last search moves one LSB between pairs of taps wherever
that lowers the stopband peak. The generator measures the quantized taps:

=======  ======  ============  ==============  ================  ==============  ================
stage    taps    input rate    passband        ripple            stopband        attenuation
=======  ======  ============  ==============  ================  ==============  ================
1        15      819.2 kS/s    0 to 42 kHz     +-7.3e-6 dB       from 367.6 kHz  121.6 dB
2        27      409.6 kS/s    0 to 42 kHz     +-5.3e-6 dB       from 162.8 kHz  124.3 dB
3        79      204.8 kS/s    0 to 42 kHz     +-6.5e-5 dB       from 60.4 kHz   102.5 dB
=======  ======  ============  ==============  ================  ==============  ================

Together with the CIC, the chain falls by 0.148 dB at 42 kHz. Nearly all of it is the CIC's droop, which is not
compensated.
Anything that folds into 0 to 42 kHz is at least 100.7 dB down. That figure is set by the CIC's own alias band
around 819.2 kHz, which no later stage can reach. The filters are linear phase, and output sample ``n`` of a
channel is centred on modulator bit ``64n - 1466``, a group delay of 1,466 modulator periods (223.7 us).

Rates and cycles
----------------

The core clock gives 103 / 6.5536 = 15.716 cycles per strobe. A CIC set takes 8 strobes, which is 125.73 cycles
on average and 125 or 126 in practice, and an output set takes 64 strobes, 1,005.86 cycles on average. The
schedule is paced by ``set_ready``, so it follows the modulator rate rather than a fixed frame.

Reference model
---------------

``model/filters.py`` is written from the rules above with plain integers.

=====================================  ==========================================================================
function                               returns
=====================================  ==========================================================================
``cic(bits)``                          one channel's CIC samples (24-bit format) from its bits, one per 8 strobes
``halfband(stage, x)``                 stage 1, 2 or 3 applied to one channel
``decimate(samples)``                  the outputs of stages 1, 2 and 3 from one channel's CIC samples
``chain(words)``                       every intermediate result of all channels from the ``mod_data`` words
``channel_outputs(words)``             stage-3 samples of the 16 channels
``output_sets(words)``                 output set ``n`` as 16 samples in channel order
``sigma_delta(signal)``                bits of a second-order sigma-delta modulator for a test signal
``sine(amplitude, frequency, count)``  a test signal at the modulator rate
``pack_words(bits_per_channel)``       ``mod_data`` words from per-channel bits
=====================================  ==========================================================================

``python3 -m model.filters --selftest`` checks the CIC against its FIR form, each stage against exact floating
point on random full-range input, the rounding and saturation cases above, and a 1 kHz sine through the modulator
for gain, phase and noise. It exits non-zero on any mismatch.
