"""Bit-exact reference of the CIC decimators and the three half-band stages."""

import argparse
import math
import random
import sys

from .coefficients import FRACTION_BITS, STAGE_TAPS

CHANNELS = 16
SAMPLE_BITS = 24
SAMPLE_MAX = (1 << (SAMPLE_BITS - 1)) - 1
SAMPLE_MIN = -(1 << (SAMPLE_BITS - 1))
ACCUMULATOR_BITS = 48
ROUNDING = 1 << (FRACTION_BITS - 1)

CIC_ORDER = 4
CIC_DECIMATION = 8
CIC_BITS = 14
CIC_MASK = (1 << CIC_BITS) - 1
CIC_GAIN = CIC_DECIMATION ** CIC_ORDER
CIC_SHIFT = 10

MODULATOR_RATE_HZ = 6_553_600
OUTPUT_RATE_HZ = MODULATOR_RATE_HZ // 64

# Input time, in modulator periods, that stage-3 output 0 is centred on (output n: 64 n - 1466).
CHAIN_DELAY = 1466


def sat24(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def cic(bits):
    """One channel's CIC output in the 24-bit sample format, one sample per 8 strobes.

    ``bits`` holds the channel's bit of every strobe from the first after the start clear,
    and a bit counts as +1 or -1. The integrators and combs wrap modulo 2^14, and each
    integrator adds the value its predecessor held before the strobe. Sample j is taken
    after strobe 8j+7, and the comb result (-4096 to 4096) is shifted left by 10.
    """
    integrator = [0] * CIC_ORDER
    previous = [0] * CIC_ORDER
    samples = []
    for strobe, bit in enumerate(bits):
        if bit not in (0, 1):
            raise ValueError(f"strobe {strobe}: bit {bit!r} is not 0 or 1")
        feed = [1 if bit else -1] + integrator[:-1]
        integrator = [(value + add) & CIC_MASK for value, add in zip(integrator, feed)]
        if strobe % CIC_DECIMATION != CIC_DECIMATION - 1:
            continue
        value = integrator[-1]
        for stage in range(CIC_ORDER):
            value, previous[stage] = (value - previous[stage]) & CIC_MASK, value
        if value >= 1 << (CIC_BITS - 1):
            value -= 1 << CIC_BITS
        assert -CIC_GAIN <= value <= CIC_GAIN
        samples.append(value << CIC_SHIFT)
    return samples


def channel_bits(words, channel):
    return [(word >> channel) & 1 for word in words]


def pack_words(bits_per_channel):
    """Strobe words (mod_data values) from up to 16 equally long bit lists, channel c on bit c."""
    count = len(bits_per_channel[0])
    words = [0] * count
    for channel, bits in enumerate(bits_per_channel):
        if len(bits) != count:
            raise ValueError("every channel needs the same number of bits")
        for strobe, bit in enumerate(bits):
            words[strobe] |= (bit & 1) << channel
    return words


def cic_channels(words):
    return [cic(channel_bits(words, channel)) for channel in range(CHANNELS)]


def halfband(stage, x):
    """Stage 1, 2 or 3 on one channel: y[m] = sat24((sum h[k] x[2m+1-k] + 2^18) >> 19).

    x[i] is 0 before the start, and y[m] exists once x[2m+1] has arrived.
    """
    taps = [(k, h) for k, h in enumerate(STAGE_TAPS[stage - 1]) if h]
    y = []
    for m in range(len(x) // 2):
        accumulator = 0
        for k, h in taps:
            index = 2 * m + 1 - k
            if index >= 0:
                if not SAMPLE_MIN <= x[index] <= SAMPLE_MAX:
                    raise ValueError(f"stage {stage} input {index} is out of the 24-bit range")
                accumulator += h * x[index]
        assert -(1 << (ACCUMULATOR_BITS - 1)) <= accumulator < (1 << (ACCUMULATOR_BITS - 1))
        y.append(sat24((accumulator + ROUNDING) >> FRACTION_BITS))
    return y


def decimate(samples):
    """Stages 1 to 3 on one channel's CIC samples."""
    s1 = halfband(1, samples)
    s2 = halfband(2, s1)
    s3 = halfband(3, s2)
    return s1, s2, s3


def chain(words):
    """Every intermediate result of all 16 channels: lists indexed [channel][sample]."""
    result = {"cic": cic_channels(words), "s1": [], "s2": [], "s3": []}
    for samples in result["cic"]:
        for name, values in zip(("s1", "s2", "s3"), decimate(samples)):
            result[name].append(values)
    return result


def channel_outputs(words):
    """Stage-3 samples of the 16 channels, [channel][n]."""
    return chain(words)["s3"]


def output_sets(words):
    """Output set n of the core: stage-3 sample n of channels 0 to 15."""
    s3 = channel_outputs(words)
    return [tuple(channel[n] for channel in s3) for n in range(len(s3[0]))]


def sine(amplitude, frequency_hz, count, phase=0.0):
    """A sine at the modulator rate, relative to the modulator's full scale of +-1."""
    step = 2 * math.pi * frequency_hz / MODULATOR_RATE_HZ
    return [amplitude * math.sin(step * n + phase) for n in range(count)]


def sigma_delta(signal):
    """Bits of a second-order sigma-delta modulator, 1 for +1 and 0 for -1.

    Output = input delayed by one sample plus quantization noise shaped by (1 - z^-1)^2.
    The loop is stable for inputs within about +-0.8.
    """
    first = 0.0
    second = 0.0
    bits = []
    for value in signal:
        out = 1.0 if second >= 0 else -1.0
        first += value - out
        second += first - out
        bits.append(1 if out > 0 else 0)
    return bits


# Floating-point references for the self-test

def _float_cic(bits):
    import numpy as np

    kernel = np.ones(CIC_DECIMATION)
    for _ in range(CIC_ORDER - 1):
        kernel = np.convolve(kernel, np.ones(CIC_DECIMATION))
    x = 2.0 * np.asarray(bits, dtype=float) - 1.0
    # Sample j takes bits up to strobe 8j+4, three before 8j+7, because of the integrators' order.
    full = np.convolve(x, kernel)
    count = len(bits) // CIC_DECIMATION
    return full[np.arange(count) * CIC_DECIMATION + CIC_DECIMATION - 1 - (CIC_ORDER - 1)] * 1024.0


def _float_halfband(stage, x, rounded):
    import numpy as np

    h = np.asarray(STAGE_TAPS[stage - 1], dtype=float) / (1 << FRACTION_BITS)
    full = np.convolve(np.asarray(x, dtype=float), h)
    y = full[1:len(x):2][:len(x) // 2]
    if rounded:
        y = np.clip(np.floor(y + 0.5), SAMPLE_MIN, SAMPLE_MAX)
    return y


def _chain_gain(frequency_hz):
    """Magnitude of CIC and stages at one frequency, relative to DC."""
    x = math.pi * frequency_hz / MODULATOR_RATE_HZ
    gain = (math.sin(CIC_DECIMATION * x) / (CIC_DECIMATION * math.sin(x))) ** CIC_ORDER
    rate = MODULATOR_RATE_HZ / CIC_DECIMATION
    for taps in STAGE_TAPS:
        centre = (len(taps) - 1) // 2
        w = 2 * math.pi * frequency_hz / rate
        gain *= sum(h * math.cos(w * (k - centre)) for k, h in enumerate(taps)) / (1 << FRACTION_BITS)
        rate /= 2
    return abs(gain)


def selftest():
    import numpy as np

    failures = []
    checks = 0

    def check(condition, text):
        nonlocal checks
        checks += 1
        if not condition:
            failures.append(text)
            print(f"FAIL {text}")

    generator = random.Random(1)

    # CIC against the +-1 FIR with gain 4096
    bits = [generator.getrandbits(1) for _ in range(8 * 600)]
    exact = cic(bits)
    reference = _float_cic(bits)
    check(len(exact) == 600, "CIC gives one sample per 8 strobes")
    check(all(e == r for e, r in zip(exact, reference)), "CIC equals the +-1 FIR of gain 4096, shifted by 10")
    check(cic([1] * 64)[3:] == [1 << 22] * 5, "CIC settles at +2^22 on all ones")
    check(cic([0] * 64)[3:] == [-(1 << 22)] * 5, "CIC settles at -2^22 on all zeros")
    check(cic([1] * 8) == [70 << 10], "CIC first sample of all ones is 1 + 4 + 10 + 20 + 35 = 70, shifted by 10")

    # Rounding and saturation rule
    check(halfband(1, [1] + [0] * 7)[3] == 1, "stage 1: +0.5 rounds up to 1")
    check(halfband(1, [-1] + [0] * 7)[3] == 0, "stage 1: -0.5 rounds up to 0")
    taps = STAGE_TAPS[2]
    worst = [0] + [SAMPLE_MAX if taps[78 - i] > 0 else SAMPLE_MIN for i in range(79)]
    check(halfband(3, worst)[39] == SAMPLE_MAX, "stage 3 saturates at 2^23 - 1")
    worst = [0] + [SAMPLE_MIN if taps[78 - i] > 0 else SAMPLE_MAX for i in range(79)]
    check(halfband(3, worst)[39] == SAMPLE_MIN, "stage 3 saturates at -2^23")

    # Each stage against exact floating point, random full-range input
    for stage in (1, 2, 3):
        x = [generator.randint(SAMPLE_MIN, SAMPLE_MAX) for _ in range(400)]
        y = halfband(stage, x)
        reference = _float_halfband(stage, x, rounded=True)
        check(len(y) == 200 and all(a == b for a, b in zip(y, reference)),
              f"stage {stage} equals floor(exact + 1/2), saturated, on random input")

    # Sine through the modulator, integer chain against the unrounded chain
    frequency = 1000.0
    amplitude = 0.5
    strobes = 64 * 1024
    bits = sigma_delta(sine(amplitude, frequency, strobes))
    s1, s2, s3 = decimate(cic(bits))
    check(len(s3) == strobes // 64, "one stage-3 sample per 64 strobes")
    unrounded = _float_cic(bits)
    for stage in (1, 2, 3):
        unrounded = _float_halfband(stage, unrounded, rounded=False)
    difference = np.max(np.abs(np.asarray(s3) - unrounded))
    # Rounding of each stage, 0.5 LSB, carried through the later stages bounds this at 2.6 LSB.
    check(difference <= 3, f"integer chain within 3 LSB of the unrounded chain (largest {difference:.2f})")

    # Amplitude, phase and noise of the sine after the start-up transient
    settled = np.arange(64, len(s3))
    angle = 2 * np.pi * frequency * (64 * settled - CHAIN_DELAY - 1) / MODULATOR_RATE_HZ
    basis = np.column_stack([np.sin(angle), np.cos(angle), np.ones(settled.size)])
    fit, *_ = np.linalg.lstsq(basis, np.asarray(s3, dtype=float)[settled], rcond=None)
    expected = amplitude * (1 << 22) * _chain_gain(frequency)
    residual = np.asarray(s3, dtype=float)[settled] - basis @ fit
    snr_db = 20 * math.log10(fit[0] / math.sqrt(2) / np.std(residual))
    check(abs(20 * math.log10(fit[0] / expected)) < 0.01, f"sine gain {fit[0] / expected:.6f} of the expected")
    check(abs(fit[1]) < 1e-4 * fit[0], f"sine phase matches a delay of {CHAIN_DELAY} + 1 modulator periods")
    check(snr_db > 65, f"sine SNR {snr_db:.1f} dB in 0 to 51.2 kHz")

    # Channel packing
    channels = [sigma_delta(sine(0.3, 500.0 * (c + 1), 64 * 80, c)) for c in range(CHANNELS)]
    sets = output_sets(pack_words(channels))
    check(len(sets) == 80 and all(sets[n][c] == decimate(cic(channels[c]))[2][n]
                                  for n in range(80) for c in range(CHANNELS)),
          "output sets hold channel c in position c")

    print(f"model selftest: {checks - len(failures)} of {checks} checks passed, sine SNR {snr_db:.1f} dB, "
          f"chain within {difference:.2f} LSB of the unrounded chain")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Reference model of the CIC and half-band stages")
    parser.add_argument("--selftest", action="store_true", help="run the self-test and exit non-zero on a fault")
    args = parser.parse_args()
    if not args.selftest:
        parser.print_help()
        return 2
    return selftest()


if __name__ == "__main__":
    sys.exit(main())
