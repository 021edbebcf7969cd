#!/usr/bin/env python3
"""Floorplan of acq_core, sized from the synthesized netlist."""

import argparse
import json
import math
import re
from pathlib import Path

UTILIZATION = 0.53
ASPECT = 1.5
# Core offset from the die edge, on the site and row grids that the rows snap to
MARGIN_X = 10.08
MARGIN_Y = 11.34
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
HALO = 20.0
# Guides are sized at this density of the synthesized area, which leaves room
# for the scan flops (+30% each), repair and the broadcast buffers.
GUIDE_DENSITY = 0.4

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


GUIDE_PROC = """proc ::guide {name pattern boxes} {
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

    # Data-flow guides in the west column
    west_width = width["u_hist0"]
    lane_bottom = place["u_hist0"][1] + height["u_hist0"] + HALO
    lane_top = place["u_hist1"][1] - HALO
    half = west_width / 2
    guides = {}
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
    middle_bottom, middle_top = lane_bottom + lane_height, lane_top - lane_height
    sequencer_area = areas.get("u_seq", 0.0) + areas.get("u_coef", 0.0)
    sequencer_side = max(60.0, math.sqrt(sequencer_area / GUIDE_DENSITY))
    middle_y = (middle_bottom + middle_top) / 2
    guides["u_seq"] = (address_x - sequencer_side / 2, middle_y - sequencer_side / 2,
                       address_x + sequencer_side / 2, middle_y + sequencer_side / 2)
    # The CIC fills the rest of the middle band, on both sides of the sequencer.
    seq_box = guides["u_seq"]
    guides["u_cic"] = [(x0, middle_bottom, seq_box[0] - ROW_HEIGHT, middle_top),
                       (seq_box[2] + ROW_HEIGHT, middle_bottom, x0 + west_width, middle_top)]
    cic_room = (west_width - (seq_box[2] - seq_box[0]) - 2 * ROW_HEIGHT) * (middle_top - middle_bottom)
    if areas.get("u_cic", 0.0) > GUIDE_DENSITY * cic_room:
        raise SystemExit(f"floorplan: the CIC needs more than the {cic_room:.0f} um2 of the middle band")

    # Root clock gates in the centre strip, under the clock pin
    strip = (x0 + west_width + HALO, east_x - HALO)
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
            tcl.write(f"::guide {unit}_guide {{{pattern}}} {{{listed}}}\n")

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
