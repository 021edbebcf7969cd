#!/usr/bin/env python3
"""Trace tables of the clk tree from the files of scripts/clock_trace.tcl.

    clock_trace.py spread STEM...            spread and branch means, each corner
    clock_trace.py path STEM [PIN]           the latest (or the named) register, stage by stage
    clock_trace.py compare STEM_A STEM_B     per register B less A: mean and range, by branch

A STEM names the files of one layout without the corner: STEM_slow.nodes.tsv,
STEM_slow.sinks.tsv and the same for _fast (and _typ where present). Branches
are the root gates' (cap, cic, lane, slice) and "free" for registers behind none.
SRAM clock pins are left out, as the trim and sign-off's skew leave them out.
"""
import csv
import statistics
import sys
from pathlib import Path

ROOTS = ("cap", "cic", "lane", "slice")


def load(stem, corner):
    nodes_file = Path(f"{stem}_{corner}.nodes.tsv")
    sinks_file = Path(f"{stem}_{corner}.sinks.tsv")
    if not nodes_file.exists() or not sinks_file.exists():
        raise SystemExit(f"clock_trace: no {nodes_file} or {sinks_file}")
    with open(nodes_file) as handle:
        nodes = {row["cell"]: row for row in csv.DictReader(handle, delimiter="\t")}
    with open(sinks_file) as handle:
        sinks = [row for row in csv.DictReader(handle, delimiter="\t")
                 if row["clock"] == "clk" and not row["master"].startswith("RM_")]
    if not sinks:
        raise SystemExit(f"clock_trace: no clk register in {sinks_file}")
    return nodes, sinks


def chain(nodes, leaf):
    cells = []
    while leaf in nodes:
        cells.append(leaf)
        leaf = nodes[leaf]["parent"]
    return cells[::-1]


def branch(nodes, leaf):
    for cell in chain(nodes, leaf):
        for root in ROOTS:
            if cell.endswith(f"u_gate_{root}.u_cell"):
                return root
    return "free"


def corners(stem):
    found = [c for c in ("slow", "typ", "fast") if Path(f"{stem}_{c}.sinks.tsv").exists()]
    if "slow" not in found:
        raise SystemExit(f"clock_trace: no {stem}_slow.sinks.tsv")
    return found


def spread(stems):
    for stem in stems:
        for corner in corners(stem):
            nodes, sinks = load(stem, corner)
            arrivals = [float(s["arrival"]) for s in sinks]
            groups = {}
            for s in sinks:
                groups.setdefault(branch(nodes, s["leaf"]), []).append(float(s["arrival"]))
            means = " ".join(f"{name} {statistics.mean(values):.3f}" for name, values in sorted(groups.items()))
            print(f"{stem} {corner}: {len(sinks)} registers, spread {1000 * (max(arrivals) - min(arrivals)):.1f} ps, "
                  f"mean {statistics.mean(arrivals):.3f} ns; branch means (ns): {means}")


def path(stem, pin=None):
    data = {corner: load(stem, corner) for corner in corners(stem)}
    nodes, sinks = data["slow"]
    by_pin = {s["pin"]: s for s in sinks}
    if pin is None:
        pin = max(sinks, key=lambda s: float(s["arrival"]))["pin"]
    if pin not in by_pin:
        raise SystemExit(f"clock_trace: no register pin {pin}")
    print(f"{pin}: " + ", ".join(f"{c} {float({s['pin']: s for s in data[c][1]}[pin]['arrival']):.4f} ns"
                                 for c in data))
    print(f"{'cell':40} {'size':10} {'place (um)':>14} {'wire/cell slow':>15} {'wire/cell fast':>15} "
          f"{'slew':>5} {'fo':>3} {'length':>8} {'load':>7}")
    previous = {c: 0.0 for c in data}
    for cell in chain(nodes, by_pin[pin]["leaf"]):
        parts = []
        for c in ("slow", "fast"):
            row = data[c][0][cell]
            wire = 1000 * (float(row["in_arrival"]) - previous[c])
            parts.append(f"{wire:.0f}/{1000 * float(row['delay']):.0f}")
            previous[c] = float(row["out_arrival"])
        row = nodes[cell]
        print(f"{cell[-40:]:40} {row['master'].replace('sg13g2_', ''):10} "
              f"{float(row['x']):7.0f},{float(row['y']):6.0f} {parts[0]:>15} {parts[1]:>15} "
              f"{1000 * float(row['in_slew']):5.0f} {row['fanout']:>3} {row['length_um']:>8} {row['load_ff']:>7}")


def compare(first, second):
    for corner in corners(second):
        nodes_a, sinks_a = load(first, corner)
        nodes_b, sinks_b = load(second, corner)
        arrival_a = {s["pin"]: float(s["arrival"]) for s in sinks_a}
        groups = {}
        for s in sinks_b:
            if s["pin"] in arrival_a:
                groups.setdefault(branch(nodes_b, s["leaf"]), []).append(
                    1000 * (float(s["arrival"]) - arrival_a[s["pin"]]))
        every = [d for values in groups.values() for d in values]
        if not every:
            raise SystemExit(f"clock_trace: {first} and {second} share no register")
        print(f"{second} less {first}, {corner}: {len(every)} registers, mean {statistics.mean(every):+.1f} ps, "
              f"{min(every):+.1f} to {max(every):+.1f} ps")
        for name, values in sorted(groups.items()):
            print(f"  {name:6} {len(values):5}  mean {statistics.mean(values):+6.1f} ps  "
                  f"({min(values):+.1f} to {max(values):+.1f})")


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("spread", "path", "compare"):
        raise SystemExit(__doc__)
    if sys.argv[1] == "spread":
        spread(sys.argv[2:])
    elif sys.argv[1] == "path":
        path(sys.argv[2], sys.argv[3] if len(sys.argv) > 3 else None)
    else:
        if len(sys.argv) != 4:
            raise SystemExit(__doc__)
        compare(sys.argv[2], sys.argv[3])


if __name__ == "__main__":
    main()
