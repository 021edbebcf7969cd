#!/usr/bin/env python3
"""Placement picture with the spare groups marked, for the documents.

Usage: spare_picture.py --def PLACED.def --image BASE.png --out OUT.png

The base picture shows the cells and macros of the whole die with no routing
layer (scripts/cells_picture.tcl), so its content box is the die's outline,
and each spare group (cells named spare_X_Y_*) gets a red box round its cells. Exit status 1 when the DEF
names no spare cell or the picture cannot be read.
"""
import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_def, read_lef  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", help="list of the spares that a metal fix used (name first on each line)")
    args = parser.parse_args()
    design = read_def(args.def_path)
    masters = read_lef(args.lef)
    x0, y0, x1, y1 = design["die"]
    groups = {}
    for name, (master, x, y, *_ ) in design["components"].items():
        match = re.match(r"(spare_\d+_\d+)_", name)
        if not match or x is None:
            continue
        width, height = masters[master][:2]
        box = groups.setdefault(match.group(1), [x, y, x + width, y + height])
        box[:] = [min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height)]
    if not groups:
        print(f"spare_picture: FAIL no spare cells in {args.def_path}")
        return 1
    # The content box of the picture is the die.
    info = subprocess.run(["convert", args.image, "-fuzz", "10%", "-trim", "info:-"],
                          capture_output=True, text=True, check=True).stdout
    trim = re.search(r" (\d+)x(\d+) \d+x\d+\+(\d+)\+(\d+) ", info)
    if not trim:
        print(f"spare_picture: FAIL cannot read the picture's content box: {info.strip()}")
        return 1
    width_px, height_px, left, top = (int(v) for v in trim.groups())
    scale_x = width_px / (x1 - x0)
    scale_y = height_px / (y1 - y0)
    draws = []
    for box in groups.values():
        a = left + (box[0] - x0) * scale_x
        b = top + (y1 - box[3]) * scale_y
        c = left + (box[2] - x0) * scale_x
        d = top + (y1 - box[1]) * scale_y
        grow = max(0.0, (7 - (c - a)) / 2), max(0.0, (7 - (d - b)) / 2)
        draws.append(f"rectangle {a - grow[0]:.0f},{b - grow[1]:.0f} {c + grow[0]:.0f},{d + grow[1]:.0f}")
    command = ["convert", args.image, "-fill", "none", "-stroke", "red", "-strokewidth", "2", "-draw", " ".join(draws)]
    used = []
    if args.used:
        names = [line.split("\t")[0] for line in Path(args.used).read_text().splitlines()
                 if line and not line.startswith("#")]
        for name in names:
            if name not in design["components"] or design["components"][name][1] is None:
                print(f"spare_picture: FAIL used spare {name} is not placed in {args.def_path}")
                return 1
            master, x, y = design["components"][name][:3]
            width, height = masters[master][:2]
            cx = left + (x + width / 2 - x0) * scale_x
            cy = top + (y1 - y - height / 2) * scale_y
            used.append(f"circle {cx:.0f},{cy:.0f} {cx + 6:.0f},{cy:.0f}")
        command += ["-fill", "blue", "-stroke", "white", "-strokewidth", "1", "-draw", " ".join(used)]
    subprocess.run(command + [args.out], check=True)
    print(f"spare_picture: {len(groups)} spare groups and {len(used)} used spares marked in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
