#!/usr/bin/env python3
"""Design the three half-band decimation filters and write their coefficients."""

import argparse
import difflib
import math
import pathlib
import sys

import numpy as np

COEF_BITS = 20
FRACTION_BITS = 19
ONE = 1 << FRACTION_BITS

# Every stage passes 0 to 42 kHz and rejects what would fold into that band. The analysis band is
# 40 kHz (102.4 kS/s / 2.56); at a 40 kHz edge the two outer taps of the 79-tap stage round to zero.
PASS_EDGE_HZ = 42_000.0
MODULATOR_RATE_HZ = 6_553_600.0
CIC_RATE_HZ = MODULATOR_RATE_HZ / 8
CIC_ORDER = 4
CIC_DECIMATION = 8

STAGES = (
    {"name": "S1", "taps": 15, "input_rate": CIC_RATE_HZ},
    {"name": "S2", "taps": 27, "input_rate": CIC_RATE_HZ / 2},
    {"name": "S3", "taps": 79, "input_rate": CIC_RATE_HZ / 4},
)

DESIGN_GRID = 4000
SEARCH_GRID = 2000
MEASURE_GRID = 20000
LAWSON_ROUNDS = 400

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE_PATH = pathlib.Path("rtl/acq_coef_pkg.sv")
MODEL_PATH = pathlib.Path("model/coefficients.py")


def odd_basis(w, count):
    """Columns 2 cos((2j+1) w), the response of tap pair j around the centre."""
    return 2.0 * np.cos(np.outer(w, 2 * np.arange(count) + 1))


def design_halfband(taps, pass_edge):
    """Minimax half-band of odd-tap pairs a[j], with H(pi) = 0 held exactly.

    The response is H(w) = 1/2 + sum_j 2 a[j] cos((2j+1) w), and H(w) + H(pi - w) = 1,
    so fitting the stopband to zero fits the passband to one. Lawson's reweighting of a
    least-squares fit converges on the equiripple solution.
    """
    pairs = (taps + 1) // 4
    grid = np.linspace(math.pi - pass_edge, math.pi, DESIGN_GRID)
    basis = odd_basis(grid, pairs)

    # Eliminate the last pair with sum(a) = 1/4, which puts a zero at pi and gives DC gain 1.
    offset = 0.5 + 0.25 * basis[:, -1]
    reduced = basis[:, :-1] - basis[:, -1:]
    weight = np.full(grid.size, 1.0 / grid.size)
    for _ in range(LAWSON_ROUNDS):
        root = np.sqrt(weight)
        free, *_ = np.linalg.lstsq(reduced * root[:, None], -offset * root, rcond=None)
        error = np.abs(offset + reduced @ free)
        weight = weight * error
        weight = weight / weight.sum()
    return np.append(free, 0.25 - free.sum())


def stopband_peak(pairs_int, basis):
    return np.max(np.abs(0.5 + basis @ (pairs_int / ONE)))


def quantize(pairs, pass_edge):
    """Round to Q1.19 with the pair sum at exactly 2^17, then improve the stopband by LSB swaps."""
    levels = pairs * ONE
    ints = np.round(levels).astype(np.int64)
    target = ONE // 4
    residue = levels - ints
    while ints.sum() != target:
        step = 1 if ints.sum() < target else -1
        index = int(np.argmax(residue * step))
        ints[index] += step
        residue[index] -= step

    grid = np.linspace(math.pi - pass_edge, math.pi, SEARCH_GRID)
    basis = odd_basis(grid, pairs.size)
    best = stopband_peak(ints, basis)
    improved = True
    while improved:
        improved = False
        for up in range(ints.size):
            for down in range(ints.size):
                if up == down:
                    continue
                trial = ints.copy()
                trial[up] += 1
                trial[down] -= 1
                peak = stopband_peak(trial, basis)
                if peak < best * (1 - 1e-9):
                    ints, best, improved = trial, peak, True
    return ints


def full_taps(pairs_int, taps):
    """All taps in ascending index, zeros included, centre at 2^18."""
    centre = (taps - 1) // 2
    h = [0] * taps
    h[centre] = ONE // 2
    for j, value in enumerate(pairs_int):
        h[centre - (2 * j + 1)] = int(value)
        h[centre + (2 * j + 1)] = int(value)
    return h


def zero_phase(h, w):
    centre = (len(h) - 1) // 2
    k = np.arange(len(h)) - centre
    return np.cos(np.outer(w, k)) @ (np.array(h, dtype=float) / ONE)


def measure(h, input_rate):
    pass_edge = 2 * math.pi * PASS_EDGE_HZ / input_rate
    passband = np.linspace(0, pass_edge, MEASURE_GRID)
    stopband = np.linspace(math.pi - pass_edge, math.pi, MEASURE_GRID)
    gain = zero_phase(h, passband)
    ripple_db = float(np.max(np.abs(20 * np.log10(gain))))
    attenuation_db = float(-20 * np.log10(np.max(np.abs(zero_phase(h, stopband)))))
    return {
        "ripple_db": ripple_db,
        "attenuation_db": attenuation_db,
        "stop_edge_hz": input_rate / 2 - PASS_EDGE_HZ,
        "abs_sum": sum(abs(v) for v in h) / ONE,
    }


def cic_gain(f):
    """Magnitude of the CIC relative to its DC gain, f in Hz at the modulator rate."""
    x = np.pi * np.asarray(f) / MODULATOR_RATE_HZ
    with np.errstate(invalid="ignore", divide="ignore"):
        ratio = np.sin(CIC_DECIMATION * x) / (CIC_DECIMATION * np.sin(x))
    ratio = np.where(np.abs(np.sin(x)) < 1e-15, 1.0, ratio)
    return np.abs(ratio) ** CIC_ORDER


def chain_figures(stage_taps):
    """Passband ripple and worst alias into 0..40 kHz for the whole chain."""
    output_rate = CIC_RATE_HZ / 8
    f = np.linspace(0, MODULATOR_RATE_HZ / 2, 2_000_001)
    total = cic_gain(f)
    for h, stage in zip(stage_taps, STAGES):
        total = total * np.abs(zero_phase(h, 2 * np.pi * f / stage["input_rate"]))
    folded = np.abs(f - output_rate * np.round(f / output_rate))
    in_band = f <= PASS_EDGE_HZ
    aliasing = (folded <= PASS_EDGE_HZ) & (f >= output_rate - PASS_EDGE_HZ)
    return {
        "pass_min_db": float(20 * np.log10(np.min(total[in_band]))),
        "pass_max_db": float(20 * np.log10(np.max(total[in_band]))),
        "alias_db": float(-20 * np.log10(np.max(total[aliasing]))),
    }


def build():
    results = []
    for stage in STAGES:
        pass_edge = 2 * math.pi * PASS_EDGE_HZ / stage["input_rate"]
        pairs = design_halfband(stage["taps"], pass_edge)
        h = full_taps(quantize(pairs, pass_edge), stage["taps"])
        assert sum(h) == ONE
        assert all(-(1 << (COEF_BITS - 1)) <= v < (1 << (COEF_BITS - 1)) for v in h)
        results.append({**stage, "h": h, **measure(h, stage["input_rate"])})
    return results, chain_figures([r["h"] for r in results])


def khz(hz):
    return f"{hz / 1000:g} kHz"


def summary_lines(results, chain):
    lines = []
    for r in results:
        lines.append(
            f"{r['name']}: {r['taps']} taps at {r['input_rate'] / 1000:g} kS/s, "
            f"passband to {khz(PASS_EDGE_HZ)} within +-{r['ripple_db']:.1e} dB, "
            f"stopband from {khz(r['stop_edge_hz'])} at -{r['attenuation_db']:.1f} dB, "
            f"sum |h| = {r['abs_sum']:.4f}"
        )
    lines.append(
        f"chain with CIC: passband {chain['pass_min_db']:.4f} to {chain['pass_max_db']:.4f} dB, "
        f"alias into 0 to {khz(PASS_EDGE_HZ)} at -{chain['alias_db']:.1f} dB"
    )
    return lines


def sv_literal(value):
    return f"-{COEF_BITS}'sd{-value}" if value < 0 else f"{COEF_BITS}'sd{value}"


def wrap(items, indent, per_line):
    rows = [", ".join(items[i:i + per_line]) for i in range(0, len(items), per_line)]
    return (",\n" + indent).join(rows)


def package_text(results, chain):
    out = [
        "// Generated by scripts/gen_coef.py; edit the generator, not this file.",
        "// Half-band coefficients in Q1.19, non-zero taps only, in ascending tap index k.",
    ]
    out += [f"// {line}" for line in summary_lines(results, chain)]
    out += ["package acq_coef_pkg;", ""]
    for r in results:
        out.append(f"  localparam int {r['name']}_TAPS = {sum(1 for v in r['h'] if v)};")
    for r in results:
        name = r["name"]
        nonzero = [(k, v) for k, v in enumerate(r["h"]) if v]
        coef = wrap([sv_literal(v) for _, v in nonzero], "    ", 6)
        index = wrap([str(k) for k, _ in nonzero], "    ", 21)
        out += [
            "",
            f"  localparam logic signed [{COEF_BITS - 1}:0] {name}_COEF [{name}_TAPS] = '{{",
            f"    {coef}",
            "  };",
            f"  localparam int {name}_K [{name}_TAPS] = '{{",
            f"    {index}",
            "  };",
        ]
    out += ["", "endpackage", ""]
    return "\n".join(out)


def model_text(results, chain):
    out = [
        "# Generated by scripts/gen_coef.py; edit the generator, not this file.",
        '"""Half-band taps in Q1.19 (value / 2**19), all taps of each stage, zeros included."""',
        "",
    ]
    out += [f"# {line}" for line in summary_lines(results, chain)]
    out += ["", "FRACTION_BITS = 19", "", "STAGE_TAPS = ("]
    for r in results:
        out.append(f"    ({wrap([str(v) for v in r['h']], '     ', 8)}),")
    out += [")", ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="compare the files on disk with what would be written, change nothing")
    parser.add_argument("--root", type=pathlib.Path, default=ROOT,
                        help="repository root (default: the one holding this script)")
    args = parser.parse_args()

    results, chain = build()
    outputs = {
        PACKAGE_PATH: package_text(results, chain),
        MODEL_PATH: model_text(results, chain),
    }

    if args.check:
        stale = []
        for relative, text in outputs.items():
            path = args.root / relative
            current = path.read_text() if path.exists() else ""
            if current != text:
                stale.append(relative)
                diff = difflib.unified_diff(current.splitlines(), text.splitlines(),
                                            str(path), "generated", lineterm="", n=1)
                print("\n".join(list(diff)[:20]), file=sys.stderr)
        if stale:
            print("gen_coef: out of date: " + ", ".join(map(str, stale)), file=sys.stderr)
            return 1
        print("gen_coef: " + ", ".join(map(str, outputs)) + " up to date")
        return 0

    for relative, text in outputs.items():
        (args.root / relative).write_text(text)
    print("\n".join(summary_lines(results, chain)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
