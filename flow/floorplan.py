#!/usr/bin/env python3
"""Floorplan of acq_core, sized from the synthesized netlist."""

import argparse
import json
import math
import re
from pathlib import Path

UTILIZATION = 0.53
# The outline is frozen with the RTL of release 1.1 (commit e5479d7), from its
# synthesis (502,269 um2 of cells; release 1.0 had 532,624 um2 and a die of
# 2095.20 x 1398.60 um). A netlist whose area would round to another die stops
# the flow.
FROZEN_DIE = (2074.08, 1383.48)
ASPECT = 1.5
# Core offset from the die edge, on the site and row grids that the rows snap to
MARGIN_X = 10.08
MARGIN_Y = 11.34
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
HALO = 20.0
# Guides are sized at this density of the synthesized area, which leaves room
# for the scan flops (+30% each), repair and the broadcast buffers.
GUIDE_DENSITY = 0.5
# The sequencer drives the broadcast to all four lanes and both address buses,
# so its guide is sparser, and two rows between guides keep their edges from
# packing against each other.
SEQUENCER_DENSITY = 0.35
CHANNEL = 2 * ROW_HEIGHT
# Each macro's wrapper (its read register, input registers and the ties of
# its test pins) stands in a strip of rows in front of the macro's pins, where
# the placer would otherwise push it aside for the lanes.
PIN_ROWS = 6
# The placer keeps other cells out of a guide, and after flat synthesis only
# registers carry their unit's name. A cell without a name of its own joins a
# flattened unit's guide when every named neighbour it has belongs to that unit
# (a few rounds take in chains of such cells). Nets wider than a cluster, such
# as resets, scan enable and broadcasts, are not counted as neighbours.
FLAT_UNITS = ("u_cic", "u_seq")
ADOPT_ROUNDS = 4
ADOPT_WIDEST = 12

# Macros by the path that ends in u_macro, with the side their pins face
MACROS = {
    "u_hist1": ("west", "top", "R0"),
    "u_hist0": ("west", "bottom", "MX"),
    "u_ring/u_bank1": ("east", "top", "R0"),
    "u_ring/u_bank0": ("east", "middle", "MX"),
    "u_out/u_fifo": ("east", "bottom", "MX"),
}

PIN_SIDES = [
    ("west", r"mod_.*"),
    ("east", r"m_axis_.*|trig_in"),
    ("north", r"apb_.*|clk|pclk|rst_n|presetn"),
    ("south", r"scan_.*|test_mode"),
]


GUIDE_PROC = """proc ::guide {name pattern boxes {members {}}} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $micron)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
    }
  }
  # The floorplan step removes synthesis buffers, so some members are gone.
  foreach member $members {
    set inst [$block findInst $member]
    if {$inst ne "NULL"} { $group addInst $inst }
  }
}
"""


def snap(value, step, up=False):
    count = value / step
    count = math.ceil(count - 1e-9) if up else math.floor(count + 1e-9)
    return round(count * step, 3)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            kind = re.search(r"CLASS (\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                         kind.group(1) if kind else "CORE")
    return sizes


def read_netlist(path):
    """Modules as {name: (ports, [(master, instance)])}."""
    text = Path(path).read_text()
    modules = {}
    for match in re.finditer(r"^module (\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        name, body = match.group(1), match.group(3)
        ports = []
        for decl in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
            for port in decl.group(5).split(","):
                port = port.strip()
                if decl.group(2):
                    high, low = int(decl.group(3)), int(decl.group(4))
                    ports += [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    ports.append(port)
        cells = []
        for cell in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
            if cell.group(1) not in ("module", "assign", "input", "output", "wire"):
                cells.append((cell.group(1), cell.group(2).lstrip("\\")))
        modules[name] = (ports, cells)
    return modules


def read_connections(path, top):
    """Instances of the top module with their masters, and each one's neighbours over narrow nets."""
    text = Path(path).read_text()
    body = re.search(rf"^module {re.escape(top)}\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M).group(1)
    masters, nets = {}, {}
    for cell in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.S | re.M):
        master, name = cell.group(1), cell.group(2).lstrip("\\")
        if master in ("module", "assign", "input", "output", "wire"):
            continue
        masters[name] = master
        connected = re.sub(r"\.\w+\s*\(", "(", cell.group(3))
        for net in re.findall(r"\\\S+|[A-Za-z_][\w$']*(?:\s*\[\d+\])?", connected):
            nets.setdefault(net.replace(" ", ""), set()).add(name)
    neighbours = {}
    for members in nets.values():
        if len(members) <= ADOPT_WIDEST:
            for name in members:
                neighbours.setdefault(name, set()).update(members - {name})
    return masters, neighbours


def adopt(masters, neighbours, modules):
    """Unnamed cells that belong to one flattened unit, as {instance: unit}."""
    def unit_of(name):
        if masters[name] in modules:
            return name
        parts = re.split(r"[./]", name, maxsplit=1)
        return parts[0] if len(parts) > 1 else None

    adopted = {}
    for _ in range(ADOPT_ROUNDS):
        joined = {}
        for name in masters:
            if not name.startswith("_") or name in adopted:
                continue
            votes = set()
            for other in neighbours.get(name, ()):
                if other.startswith("_"):
                    if other in adopted:
                        votes.add(adopted[other])
                else:
                    votes.add(unit_of(other))
            if len(votes) == 1 and next(iter(votes)) in FLAT_UNITS:
                joined[name] = next(iter(votes))
        adopted.update(joined)
    return adopted


def group_of(path):
    """Top-level unit of a flattened or hierarchical instance path."""
    parts = re.split(r"[./]", path, maxsplit=1)
    return parts[0] if len(parts) > 1 else "glue"


def unit_areas(modules, sizes, top):
    areas = {}
    macros = {}

    def walk(module, prefix, unit):
        for master, name in modules[module][1]:
            path = f"{prefix}{name}"
            if master in modules:
                walk(master, path + "/", unit or path)
                continue
            owner = unit or group_of(path)
            if master in sizes:
                width, height, kind = sizes[master]
                if kind == "BLOCK":
                    macros[path] = master
                else:
                    areas[owner] = areas.get(owner, 0.0) + width * height
            else:
                raise SystemExit(f"floorplan: no LEF size for {master} ({path})")

    walk(top, "", None)
    return areas, macros


def outline(cell_area, macro_area):
    core_area = (cell_area + macro_area) / UTILIZATION
    # (ASPECT * H - 2mx)(H - 2my) = core area, with H the die height
    a = ASPECT
    b = -2 * (MARGIN_X + ASPECT * MARGIN_Y)
    c = 4 * MARGIN_X * MARGIN_Y - core_area
    die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_width = snap(ASPECT * die_height - 2 * MARGIN_X, SITE_WIDTH, up=True)
    core_height = snap(die_height - 2 * MARGIN_Y, ROW_HEIGHT, up=True)
    return core_width, core_height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", default="acq_core")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    modules = read_netlist(args.netlist)
    areas, macros = unit_areas(modules, sizes, args.top)
    cell_area = sum(areas.values())
    macro_area = sum(sizes[m][0] * sizes[m][1] for m in macros.values())

    core_width, core_height = outline(cell_area, macro_area)
    if (round(core_width + 2 * MARGIN_X, 2), round(core_height + 2 * MARGIN_Y, 2)) != FROZEN_DIE:
        raise SystemExit(f"floorplan: {cell_area:.0f} um2 of cells ask for a die of "
                         f"{core_width + 2 * MARGIN_X:.2f} x {core_height + 2 * MARGIN_Y:.2f} um, "
                         f"but the outline was frozen at {FROZEN_DIE[0]} x {FROZEN_DIE[1]} um")

    # Unnamed logic of the flattened units, which their guides take in
    masters, neighbours = read_connections(args.netlist, args.top)
    adopted = adopt(masters, neighbours, modules)
    guided_area = dict(areas)
    for name, unit in adopted.items():
        guided_area[unit] += sizes[masters[name]][0] * sizes[masters[name]][1]
    x0, y0 = MARGIN_X, MARGIN_Y
    x1, y1 = round(x0 + core_width, 3), round(y0 + core_height, 3)
    die = (0.0, 0.0, round(x1 + MARGIN_X, 3), round(y1 + MARGIN_Y, 3))

    # Macros
    found = {}
    for unit in MACROS:
        pattern = "[./]".join(re.escape(part) for part in unit.split("/"))
        paths = [p for p in macros if re.fullmatch(rf"{pattern}[./].*u_macro", p)]
        if len(paths) != 1:
            raise SystemExit(f"floorplan: {len(paths)} macros found under {unit}: {paths}")
        found[unit] = paths[0]
    width = {unit: sizes[macros[found[unit]]][0] for unit in MACROS}
    height = {unit: sizes[macros[found[unit]]][1] for unit in MACROS}
    east_x = snap(x1 - max(width[u] for u in MACROS if MACROS[u][0] == "east"), SITE_WIDTH)
    east_stack = sum(height[u] for u in MACROS if MACROS[u][0] == "east")
    band_height = (core_height - east_stack) / 2
    if band_height < 2 * HALO + 4 * ROW_HEIGHT:
        raise SystemExit(f"floorplan: east bands of {band_height:.1f} um leave no rows")
    place = {}
    for unit, (column, row, orient) in MACROS.items():
        x = x0 if column == "west" else east_x
        if row == "top":
            y = y1 - height[unit]
        elif row == "bottom":
            y = y0
        else:
            y = y0 + height["u_out/u_fifo"] + band_height
        place[unit] = (round(x, 3), round(y, 3), orient)

    # Wrapper strips, on the side that the pins face
    guides = {}
    pin_depth = PIN_ROWS * ROW_HEIGHT
    for unit, path in found.items():
        x, y, orient = place[unit]
        if orient == "MX":
            top = y + height[unit] + HALO
            box = (x, top, x + width[unit], top + pin_depth)
        else:
            box = (x, y - HALO - pin_depth, x + width[unit], y - HALO)
        wrapper = unit.replace("/", ".") if unit.startswith("u_hist") else path.rsplit(".", 1)[0]
        guides[wrapper] = box

    # Data-flow guides in the west column
    west_width = width["u_hist0"]
    lane_bottom = place["u_hist0"][1] + height["u_hist0"] + HALO + pin_depth
    lane_top = place["u_hist1"][1] - HALO - pin_depth
    half = west_width / 2
    lane_heights = []
    for lane in range(4):
        area = areas.get(f"u_lane{lane}", 0.0)
        lane_heights.append(snap(area / (GUIDE_DENSITY * half), ROW_HEIGHT, up=True))
    lane_height = max(lane_heights)
    middle = lane_top - lane_bottom - 2 * lane_height
    if middle < 8 * ROW_HEIGHT:
        raise SystemExit(f"floorplan: lanes of {lane_height:.1f} um leave {middle:.1f} um for the CIC")
    for lane in range(4):
        left = x0 + (half if lane % 2 else 0.0)
        if lane < 2:
            box = (left, lane_bottom, left + half, lane_bottom + lane_height)
        else:
            box = (left, lane_top - lane_height, left + half, lane_top)
        guides[f"u_lane{lane}"] = box

    # The sequencer drives the history address pins, 388 um in from the macro origin.
    address_x = x0 + 388.44
    middle_bottom, middle_top = lane_bottom + lane_height + CHANNEL, lane_top - lane_height - CHANNEL
    sequencer_area = guided_area.get("u_seq", 0.0)
    sequencer_side = max(60.0, math.sqrt(sequencer_area / SEQUENCER_DENSITY))
    middle_y = (middle_bottom + middle_top) / 2
    guides["u_seq"] = (address_x - sequencer_side / 2, middle_y - sequencer_side / 2,
                       address_x + sequencer_side / 2, middle_y + sequencer_side / 2)
    # The CIC fills the rest of the middle band, all round the sequencer, and
    # reaches into the centre strip as far as its area needs.
    seq_box = guides["u_seq"]
    left, right = seq_box[0] - CHANNEL, seq_box[2] + CHANNEL
    strip = (x0 + west_width + HALO, east_x - HALO)
    cic_room = west_width * (middle_top - middle_bottom) - (right - left) * (seq_box[3] - seq_box[1] + 2 * CHANNEL)
    reach = snap(max(0.0, guided_area["u_cic"] / GUIDE_DENSITY - cic_room) / (middle_top - middle_bottom),
                 SITE_WIDTH, up=True)
    if reach > (strip[1] - strip[0]) / 2:
        raise SystemExit(f"floorplan: the CIC would take {reach:.1f} um of the centre strip")
    guides["u_cic"] = [(x0, middle_bottom, left, middle_top),
                       (right, middle_bottom, x0 + west_width + reach, middle_top),
                       (left, middle_bottom, right, seq_box[1] - CHANNEL),
                       (left, seq_box[3] + CHANNEL, right, middle_top)]

    # Root clock gates in the centre strip, under the clock pin
    centre = (x0 + x1) / 2
    guides["u_gate"] = (centre - 60.0, y1 - 20 * ROW_HEIGHT, centre + 60.0, y1 - 4 * ROW_HEIGHT)

    with open(Path(args.out) / "macros.tcl", "w") as tcl:
        tcl.write("# Generated by flow/floorplan.py: macro placement and placement guides\n\n")
        tcl.write("# Macros\n")
        for unit, path in found.items():
            x, y, orient = place[unit]
            tcl.write(f"place_macro -macro_name {{{path}}} "
                      f"-location {{{x} {y}}} -orientation {orient} -exact\n")
        tcl.write("\n# Guides\n")
        tcl.write(GUIDE_PROC)
        for unit, boxes in guides.items():
            pattern = "u_gate_*" if unit == "u_gate" else f"{unit}[./]*"
            listed = " ".join("{" + " ".join(f"{v:.2f}" for v in box) + "}"
                              for box in (boxes if isinstance(boxes, list) else [boxes]))
            members = sorted(name for name, owner in adopted.items() if owner == unit)
            lines = [" ".join(members[at:at + 8]) for at in range(0, len(members), 8)]
            extra = " {\n  " + "\n  ".join(lines) + "\n}" if members else ""
            tcl.write(f"::guide {unit}_guide {{{pattern}}} {{{listed}}}{extra}\n")

    # Pins
    ports = modules[args.top][0]
    spans = {
        "west": ("left", lane_bottom + lane_height, lane_top - lane_height),
        "east_trigger": ("right", place["u_ring/u_bank0"][1] + height["u_ring/u_bank0"] + HALO,
                         place["u_ring/u_bank1"][1] - HALO),
        "east_stream": ("right", place["u_out/u_fifo"][1] + height["u_out/u_fifo"] + HALO,
                        place["u_ring/u_bank0"][1] - HALO),
        "north": ("top", strip[0], strip[1]),
        "south": ("bottom", strip[0], strip[1]),
    }
    sides = {}
    for port in ports:
        base = port.split("[")[0]
        side = next((s for s, pattern in PIN_SIDES if re.fullmatch(pattern, base)), None)
        if side is None:
            raise SystemExit(f"floorplan: port {port} has no side")
        sides[port] = side
    with open(Path(args.out) / "pins.tcl", "w") as tcl:
        tcl.write("# Generated by flow/floorplan.py: pin sides\n\n")
        groups = {
            "west": [p for p in ports if sides[p] == "west"],
            "east_trigger": [p for p in ports if p == "trig_in"],
            "east_stream": [p for p in ports if p.startswith("m_axis_")],
            "north": [p for p in ports if sides[p] == "north" and p != "clk"],
            "south": [p for p in ports if sides[p] == "south"],
        }
        for key, names in groups.items():
            edge, low, high = spans[key]
            tcl.write(f"set_io_pin_constraint -region {edge}:{low:.2f}-{high:.2f} -pin_names {{{' '.join(names)}}}\n")
        tcl.write("# The clock pin sits in the middle of the north edge, over the root gates.\n")
        tcl.write(f"set_io_pin_constraint -region top:{centre - 5:.2f}-{centre + 5:.2f} -pin_names {{clk}}\n")

    with open(Path(args.out) / "outline.mk", "w") as make:
        make.write("# Generated by flow/floorplan.py: outline of acq_core\n")
        make.write(f"export DIE_AREA = {' '.join(f'{v:.3f}' for v in die)}\n")
        make.write(f"export CORE_AREA = {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}\n")

    summary = {
        "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "utilization": round((cell_area + macro_area) / (core_width * core_height), 4),
        "die_um": [die[2], die[3]],
        "core_um": [x0, y0, x1, y1],
        "centre_strip_um": [round(v, 2) for v in strip],
        "east_band_um": round(band_height, 2),
        "unit_area_um2": {k: round(v, 1) for k, v in sorted(areas.items())},
        "guided_area_um2": {k: round(guided_area[k], 1) for k in FLAT_UNITS},
        "adopted_cells": {k: sum(1 for owner in adopted.values() if owner == k) for k in FLAT_UNITS},
        "macros": {found[u]: list(place[u]) for u in MACROS},
        "guides": {k: [[round(v, 2) for v in box] for box in (b if isinstance(b, list) else [b])]
                   for k, b in guides.items()},
        "pin_sides": sides,
        "halo_um": HALO,
    }
    (Path(args.out) / "floorplan.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"floorplan: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"die {die[2]:.2f} x {die[3]:.2f} um, utilization {summary['utilization']:.3f}")


if __name__ == "__main__":
    main()
