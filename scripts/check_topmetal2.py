#!/usr/bin/env python3
"""Nothing of acq_core's GDS on TopMetal2, and the kit's wide TopMetal2 spacing."""

import argparse
import sys
import tempfile
from pathlib import Path

import klayout.db as db

TOPMETAL2 = 134
TOPMETAL1 = 126
# TM2.bR: 5 um between TopMetal2 lines where one is wider than 5 um and they
# run side by side for more than 50 um.
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def check(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    failures = []

    # Shapes on TopMetal2, any datatype, anywhere in the hierarchy
    drawn = db.Region()
    count = 0
    for index in layout.layer_indices():
        if layout.get_info(index).layer != TOPMETAL2:
            continue
        shapes = db.Region(top.begin_shapes_rec(index))
        count += shapes.count()
        drawn += shapes
    if count:
        failures.append(f"{count} shapes on TopMetal2, which belongs to the chip grid, first at {drawn.bbox()}")

    # Wide-line spacing. A line is wide where it survives shrinking by half the width.
    merged = drawn.merged()
    step = layout.dbu
    wide = merged.sized(-round(WIDE_UM / 2 / step) - 1).sized(round(WIDE_UM / 2 / step) + 1) & merged
    pairs = merged.space_check(round(SPACE_UM / step), False, db.Metrics.Projection, None, round(RUN_UM / step), None)
    close = [pair for pair in pairs
             if not wide.interacting(db.Edges([pair.first, pair.second])).is_empty()]
    for pair in close[:10]:
        failures.append(f"wide TopMetal2 lines {pair.distance() * step:.2f} um apart over {RUN_UM:g} um at {pair.bbox()}")
    if not count:
        print("check_topmetal2: no shape on TopMetal2, so the wide-line spacing has nothing to judge")
    return failures


def self_test():
    """A layout with two wide TopMetal2 lines 3 um apart must fail; one on TopMetal1 alone must pass."""
    with tempfile.TemporaryDirectory() as folder:
        results = {}
        for name, layer in (("bad", TOPMETAL2), ("good", TOPMETAL1)):
            layout = db.Layout()
            layout.dbu = 0.001
            cell = layout.create_cell("top")
            index = layout.layer(layer, 0)
            cell.shapes(index).insert(db.Box(0, 0, 8000, 100000))
            cell.shapes(index).insert(db.Box(11000, 0, 19000, 100000))
            path = Path(folder) / f"{name}.gds"
            layout.write(str(path))
            results[name] = check(path)
    if len(results["bad"]) < 2 or results["good"]:
        print(f"check_topmetal2: self-test FAIL, bad case gave {results['bad']}, good case {results['good']}")
        return 1
    print("check_topmetal2: self-test PASS (" + "; ".join(results["bad"]) + ")")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.gds or not Path(args.gds).exists():
        print(f"check_topmetal2: FAIL, no GDS at {args.gds}")
        return 1
    failures = check(args.gds)
    for failure in failures:
        print(f"check_topmetal2: FAIL {failure}")
    if failures:
        return 1
    print("check_topmetal2: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
