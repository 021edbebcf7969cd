#!/usr/bin/env python3
"""Clock leaves whose only flops are spare flops (review item T1).

Reads the sinks table of scripts/clock_trace.tcl (OUT.sinks.tsv) and prints
the leaves whose register loads are all spare flops (instances named spare_*),
with the count of those leaves and of the spare flops on them, against the
count of spare flops on any leaf.
Usage: spare_leaves.py SINKS.tsv
"""
import csv
import sys
from collections import defaultdict


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    leaves = defaultdict(list)
    with open(sys.argv[1]) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "leaf" not in rows[0]:
        raise SystemExit(f"spare_leaves: {sys.argv[1]} is no sinks table")
    for row in rows:
        if row["master"].startswith("RM_"):
            continue
        leaves[row["leaf"]].append(row["pin"].split("/")[0].startswith("spare_"))
    spares = sum(sum(flags) for flags in leaves.values())
    only = {leaf: flags for leaf, flags in leaves.items() if all(flags)}
    if spares == 0:
        raise SystemExit("spare_leaves: no spare flop on any clock leaf")
    print(f"spare_leaves: {len(only)} leaves hold {sum(len(f) for f in only.values())} of {spares} spare flops "
          f"and no other flop ({len(leaves)} leaves in all)")


if __name__ == "__main__":
    main()
