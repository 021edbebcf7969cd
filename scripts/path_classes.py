#!/usr/bin/env python3
"""Setup slack by class of path (scripts/path_classes.tcl) as reStructuredText tables."""
import argparse
import math
import sys

COLUMNS = ["class", "endpoints", "failing", "worst", "tns", "cells", "startpoint", "endpoint", "path"]
HISTOGRAM_COLUMNS = ["low", "high", "endpoints"]
KEYS = ["layout", "parasitics", "sdc", "clk_period", "pclk_period", "clk_endpoints"]


def fail(message):
    raise SystemExit(f"path_classes: {message}")


def read(path, columns, keys):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    meta = {}
    rows = []
    header = None
    for number, line in enumerate(lines, 1):
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            meta[key] = value
            continue
        fields = line.split("\t")
        if header is None:
            if fields != columns:
                fail(f"{path}:{number}: header {fields}, expected {columns}")
            header = fields
            continue
        if len(fields) != len(columns):
            fail(f"{path}:{number}: {len(fields)} fields, expected {len(columns)}")
        rows.append((number, dict(zip(columns, fields))))
    missing = [key for key in keys if key not in meta]
    if missing:
        fail(f"{path}: no {', '.join(missing)} line")
    if header is None or not rows:
        fail(f"{path}: no rows")
    return meta, rows


def number(path, line, text, kind):
    try:
        value = kind(text)
    except ValueError:
        fail(f"{path}:{line}: {text!r} is not a number")
    if kind is float and not math.isfinite(value):
        fail(f"{path}:{line}: {text!r} is not a finite number")
    return value


def classes(path):
    meta, rows = read(path, COLUMNS, KEYS)
    number(path, 0, meta["clk_period"], float)
    number(path, 0, meta["clk_endpoints"], int)
    found = []
    for line, row in rows:
        endpoints = number(path, line, row["endpoints"], int)
        failing = number(path, line, row["failing"], int)
        if not 0 <= failing <= endpoints:
            fail(f"{path}:{line}: {failing} failing endpoints of {endpoints}")
        if endpoints == 0:
            if row["class"] != "other":
                fail(f"{path}:{line}: class {row['class']} has no endpoint")
            worst = None
        else:
            worst = number(path, line, row["worst"], float)
            if (worst > 0) if failing else (worst < 0):
                fail(f"{path}:{line}: worst slack {worst} against {failing} failing endpoints")
        tns = number(path, line, row["tns"], float)
        if tns > 0 or (tns != 0 and not failing):
            fail(f"{path}:{line}: total negative slack {tns} against {failing} failing endpoints")
        cells = number(path, line, row["cells"], int)
        found.append(dict(row, endpoints=endpoints, failing=failing, worst=worst, tns=tns, cells=cells))
    names = [row["class"] for row in found]
    if names[-2:] != ["other", "all"]:
        fail(f"{path}: the last rows must be other and all, not {names[-2:]}")
    if len(set(names)) != len(names):
        fail(f"{path}: a class is listed twice")
    return meta, found


def histogram(path, clk_endpoints):
    meta, rows = read(path, HISTOGRAM_COLUMNS, ["clk_endpoints"])
    if number(path, 0, meta["clk_endpoints"], int) != clk_endpoints:
        fail(f"{path}: {meta['clk_endpoints']} clk endpoints, the class table has {clk_endpoints}")
    bins = []
    previous = "-inf"
    for line, row in rows:
        if row["low"] != previous:
            fail(f"{path}:{line}: bin starts at {row['low']}, the one before ends at {previous}")
        bins.append((row["low"], row["high"], number(path, line, row["endpoints"], int)))
        previous = row["high"]
    if previous != "inf":
        fail(f"{path}: the last bin ends at {previous}, not inf")
    total = sum(count for _, _, count in bins)
    if total != clk_endpoints:
        fail(f"{path}: the bins hold {total} endpoints, not {clk_endpoints}")
    return bins


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule, *(line(row) for row in rows), rule])


def literal(name):
    return "-" if name == "-" else f"``{name}``"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="output stem of path_classes.tcl (OUT), or its .tsv")
    parser.add_argument("--histogram", action="store_true", help="add the clk endpoints' slack histogram")
    args = parser.parse_args()
    stem = args.out[:-4] if args.out.endswith(".tsv") else args.out

    meta, rows = classes(stem + ".tsv")
    bins = histogram(stem + "_histogram.tsv", int(meta["clk_endpoints"])) if args.histogram else None

    body = []
    for row in rows:
        worst = "-" if row["worst"] is None else f"{row['worst']:+.3f}"
        body.append([row["class"], str(row["endpoints"]), str(row["failing"]), worst, f"{row['tns']:.3f}",
                     str(row["cells"]), literal(row["startpoint"]), literal(row["endpoint"])])
    print(table(["Class", "Endpoints", "Below zero", "Worst (ns)", "TNS (ns)", "Cells", "Startpoint", "Endpoint"], body))

    if bins is not None:
        used = [index for index, (_, _, count) in enumerate(bins) if count]
        shown = bins[used[0]:used[-1] + 1] if used else bins
        print()
        print(table(["Slack from (ns)", "to (ns)", "clk endpoints"], [[low, high, str(count)] for low, high, count in shown]))

if __name__ == "__main__":
    sys.exit(main())
