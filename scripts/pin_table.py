#!/usr/bin/env python3
"""Pin table of a hard macro's abstract, for the integration notes.

Usage: pin_table.py MACRO.lef

Prints an rst table with one row per port or bus: the edge it lies on, its
layer, and the span of its pins' centres along that edge (from the lower left
corner of the outline, in um). A bus is the set of ports NAME[i]. Supply pins
are listed with their layer and count. Exit status 1 on a LEF without the
outline or pins.
"""
import re
import sys
from collections import OrderedDict


def fail(message):
    print("pin_table: FAIL " + message)
    sys.exit(1)


def main(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if not pins:
        fail(f"{path}: no PIN")
    rows = OrderedDict()
    supplies = OrderedDict()
    for name, body in pins:
        use = re.search(r"USE\s+(\w+)", body)
        layer = re.search(r"LAYER\s+(\S+)", body)
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        if not layer or not rect:
            fail(f"{path}: pin {name} has no layer or shape")
        if use and use.group(1) in ("POWER", "GROUND"):
            entry = supplies.setdefault(name, [layer.group(1), 0])
            entry[1] += len(re.findall(r"RECT", body))
            continue
        x1, y1, x2, y2 = map(float, rect.groups())
        cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
        edges = {"west": cx, "east": width - cx, "south": cy, "north": height - cy}
        edge = min(edges, key=edges.get)
        along = cy if edge in ("west", "east") else cx
        base = re.sub(r"\[\d+\]$", "", name)
        key = (base, edge, layer.group(1))
        rows.setdefault(key, []).append((name, along))
    print(f"Outline {width:.2f} x {height:.2f} um; positions are pin centres from the lower left corner.")
    print()
    header = ("port", "edge", "layer", "pins", "from (um)", "to (um)")
    lines = []
    for (base, edge, layer), members in rows.items():
        positions = sorted(p for _, p in members)
        label = base if len(members) == 1 and members[0][0] == base else f"{base}[{len(members) - 1}:0]"
        lines.append((f"``{label}``", edge, layer, str(len(members)), f"{positions[0]:.2f}", f"{positions[-1]:.2f}"))
    for name, (layer, count) in supplies.items():
        lines.append((f"``{name}``", "over the core", layer, str(count), "", ""))
    widths = [max(len(h), *(len(l[i]) for l in lines)) for i, h in enumerate(header)]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(c.ljust(w) for c, w in zip(line, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        fail("give the LEF")
    sys.exit(main(sys.argv[1]))
