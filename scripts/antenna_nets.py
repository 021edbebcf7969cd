#!/usr/bin/env python3
"""Stricter-deck antenna ratios of the gates on the nets that a metal fix routed again."""

import argparse
import re
import sys
from pathlib import Path


def read_report(path):
    rows = []
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("rule"):
        raise SystemExit(f"antenna_nets: {path} is no report of scripts/check_antenna.py")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) == 8:
            rule, _, _, metal, via, _, _, instance = fields
            rows.append((rule, float(metal), float(via), instance.replace("\\", "")))
        elif re.match(r"^\d+ markers, ", line):
            continue
        else:
            raise SystemExit(f"antenna_nets: unread line in {path}: {line}")
    if not lines[-1].split()[1:2] == ["markers,"]:
        raise SystemExit(f"antenna_nets: {path} has no summary line, so the deck did not finish")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="antenna_strict.rpt of scripts/check_antenna.py")
    parser.add_argument("--touched", required=True, help="touched.tsv of the fix (net, instance, pin)")
    args = parser.parse_args()

    rows = read_report(args.report)
    loads = {}
    for line in Path(args.touched).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        net, instance, pin = line.split("\t")
        loads.setdefault(net, []).append(instance)
    if not loads:
        raise SystemExit(f"antenna_nets: {args.touched} names no net")

    markers = 0
    for net, instances in sorted(loads.items()):
        found = [row for row in rows if row[3] in instances]
        marked = [row for row in found if row[0] != "Near"]
        markers += len(marked)
        if found:
            worst = max(found, key=lambda row: row[1])
            text = f"highest metal ratio {worst[1]:.1f} at {worst[3]}, {len(marked)} markers"
        else:
            text = "every gate under half a limit (ratio below 100)"
        print(f"antenna_nets: {net}, {len(instances)} gate pins, {text}")
    print(f"antenna_nets: {len(loads)} nets read, {markers} markers")
    return 1 if markers else 0


if __name__ == "__main__":
    sys.exit(main())
