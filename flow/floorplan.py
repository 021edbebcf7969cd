#!/usr/bin/env python3
"""Floorplan of acq_core and its derivatives, sized from the synthesized netlist."""

import argparse
import json
import math
import re
from pathlib import Path

UTILIZATION = 0.53
# Dies fixed by statement, by top module. The standard core keeps the die of
# release 1.1 (2074.08 x 1383.48 um), which is the chip's slot for it, so its
# starting utilization is checked on that die instead of the die being derived.
# The deep core's die was derived at 53% in 3:2 from the synthesis of the
# release 2.0 RTL freeze (510,113 um2 of cells) and is fixed with it, and the
# fast grade's from the synthesis of the release 4.0 RTL freeze at 7.76 ns
# (503,140 um2 of cells).
# A core that is not listed gets a 3:2 die derived from its area.
FIXED_DIES = {
    "acq_core": (2074.08, 1383.48),
    "acq_core_deep": (2372.64, 1583.82),
    "acq_core_fast": (2075.04, 1383.48),
}
ASPECT = 1.5
# Core offset from the die edge in sites and rows, so that the core starts on
# the grids that the rows snap to
MARGIN_SITES = 21
MARGIN_ROWS = 3
HALO = 20.0
# Guides are sized at this density of the synthesized area, which leaves room
# for the scan flops (+30% each), repair and the broadcast buffers.
GUIDE_DENSITY = 0.5
# The sequencer drives the broadcast to all four lanes and both address buses,
# so its guide is sparser, and two rows between guides keep their edges from
# packing against each other.
SEQUENCER_DENSITY = 0.35
CHANNEL_ROWS = 2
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
# Spare cells stand in groups, so that a register anywhere in the rows has a
# group centre within SPARE_REACH (Manhattan). A group's cells stand a few um
# either side of the centre that the grid gives it, and legalization may move
# the group by a site or a row, so the grid is laid out for SPARE_GRID_REACH.
SPARE_REACH = 150.0
SPARE_GRID_REACH = 145.0
# Every group has the same mix: controls to invert or gate, a small compare, a
# select, a stronger driver for a longer net, and two scan flops for state.
# Its 26 gate inputs and 2 flop data pins are tied low at 8 loads a tie cell,
# and the 2 flop resets high; the ties count in the group's area.
SPARE_MIX = [("sg13g2_inv_2", 2), ("sg13g2_nand2_1", 2), ("sg13g2_nor2_1", 2), ("sg13g2_and2_1", 1),
             ("sg13g2_or2_1", 1), ("sg13g2_xor2_1", 1), ("sg13g2_mux2_1", 1), ("sg13g2_a21oi_1", 1),
             ("sg13g2_o21ai_1", 1), ("sg13g2_buf_4", 1), ("sg13g2_sdfrbp_1", 2)]
SPARE_TIES = [("sg13g2_tielo", 4), ("sg13g2_tiehi", 1)]
ADOPT_ROUNDS = 4
ADOPT_WIDEST = 12

# Memory wrappers, by the path before u_macro
HISTORY = ("u_hist1", "u_hist0")
RING = ("u_ring.u_bank1", "u_ring.u_bank0")
FIFO = "u_out.u_fifo"

PIN_SIDES = [
    ("west", r"mod_.*"),
    ("east", r"m_axis_.*|trig_in"),
    ("north", r"apb_.*|clk|pclk|rst_n|presetn"),
    ("south", r"scan_.*|test_mode"),
]

# A macro's signal pins lie on its bottom edge. Each orientation turns that
# edge to the side named here.
PINS_FACE = {"R0": "south", "MY": "south", "MX": "north", "R180": "north",
             "R90": "east", "MYR90": "east", "R270": "west", "MXR90": "west"}
TURNED = ("R90", "R270", "MXR90", "MYR90")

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


def read_lef(paths):
    """Masters as {name: (width, height, class, {pin: [rect]})}."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            if not size:
                continue
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
                pins[pin.group(1)] = [tuple(float(v) for v in rect) for rect in re.findall(
                    r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin.group(2))]
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                       kind.group(1) if kind else "CORE", pins)
    return masters


def cell_grid(masters):
    """Site width and row height, from the core cells."""
    cells = [m for m in masters.values() if m[2] == "CORE"]
    row = min(m[1] for m in cells)
    site = 0
    for width, *_ in cells:
        site = math.gcd(site, round(width * 1000))
    return site / 1000, row


def turn(orient, rect, width, height):
    """A rect of a master in the placed macro, from the placed origin."""
    x0, y0, x1, y1 = rect
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        corners.append({"R0": (x, y), "R90": (height - y, x), "R180": (width - x, height - y),
                        "R270": (y, width - x), "MX": (x, height - y), "MY": (width - x, y),
                        "MXR90": (y, x), "MYR90": (height - y, width - x)}[orient])
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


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


def core_module(modules, top, prefix):
    """The module that holds the core's flattened cells, and the path to it.

    A derivative wraps the core in an instance, which synthesis either flattens
    into the top (names start with the prefix) or keeps as a module of its own.
    """
    name = prefix.rstrip("./")
    for master, instance in modules[top][1]:
        if name and instance == name and master in modules:
            return master, f"{name}/"
    return top, ""


def relative(path, prefix):
    """A path below the core's wrapper, with dots for every level."""
    path = path.replace("/", ".") + "."
    return path[len(prefix):-1] if prefix and path.startswith(prefix) else path[:-1]


def read_connections(path, module):
    """Instances of one module with their masters, and each one's neighbours over narrow nets."""
    text = Path(path).read_text()
    body = re.search(rf"^module {re.escape(module)}\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M).group(1)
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


def adopt(masters, neighbours, modules, prefix):
    """Unnamed cells that belong to one flattened unit, as {instance: unit}."""
    def unnamed(name):
        return relative(name, prefix).startswith("_")

    def unit_of(name):
        if masters[name] in modules:
            return relative(name, prefix)
        parts = re.split(r"[./]", relative(name, prefix), maxsplit=1)
        return parts[0] if len(parts) > 1 else None

    adopted = {}
    for _ in range(ADOPT_ROUNDS):
        joined = {}
        for name in masters:
            if not unnamed(name) or name in adopted:
                continue
            votes = set()
            for other in neighbours.get(name, ()):
                if unnamed(other):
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
    parts = path.split(".", 1)
    return parts[0] if len(parts) > 1 else "glue"


def unit_areas(modules, masters, top, prefix):
    """Cell area by unit, and the macros as {wrapper path: (master, instance name)}."""
    areas = {}
    macros = {}

    def walk(module, path_prefix, unit):
        for master, name in modules[module][1]:
            path = f"{path_prefix}{name}"
            inner = relative(path, prefix)
            if master in modules:
                walk(master, path + "/", unit or inner or None)
                continue
            if master not in masters:
                raise SystemExit(f"floorplan: no LEF size for {master} ({path})")
            width, height, kind, _ = masters[master]
            if kind == "BLOCK":
                if not inner.endswith(".u_macro"):
                    raise SystemExit(f"floorplan: macro {path} is not behind a wrapper")
                macros[inner[:-len(".u_macro")]] = (master, path)
            else:
                owner = unit or group_of(inner)
                areas[owner] = areas.get(owner, 0.0) + width * height

    walk(top, "", None)
    return areas, macros


def derive_outline(cell_area, macro_area, site, row):
    core_area = (cell_area + macro_area) / UTILIZATION
    margin_x, margin_y = MARGIN_SITES * site, MARGIN_ROWS * row
    # (ASPECT * H - 2mx)(H - 2my) = core area, with H the die height
    a = ASPECT
    b = -2 * (margin_x + ASPECT * margin_y)
    c = 4 * margin_x * margin_y - core_area
    die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_width = snap(ASPECT * die_height - 2 * margin_x, site, up=True)
    core_height = snap(die_height - 2 * margin_y, row, up=True)
    return core_width, core_height


def rounding_band(core_width, core_height, site, row):
    """Starting utilizations that a derived die could give: rounding the core up
    to whole rows and sites takes at most one row and one site column."""
    step = (row * core_width + site * core_height) / (core_width * core_height)
    return UTILIZATION - step, UTILIZATION + step


def grid_straps(layer):
    """Pitch, offset and width of the core grid's straps on a layer, from flow/pdn.tcl."""
    text = (Path(__file__).parent / "pdn.tcl").read_text()
    line = re.search(rf"^add_pdn_stripe -grid core -layer {layer} (.*)$", text, re.M).group(1)
    values = dict(re.findall(r"-(\w+) ([\d.]+)", line))
    return float(values["pitch"]), float(values["offset"]), float(values["width"])


def free_regions(core, keepouts):
    """The core's free area as rectangles, one per run of equal vertical slabs.

    The keep-outs (macros with their halos) cut the core into vertical slabs at
    each of their x edges; a slab's free area is the core's height less the
    keep-outs over it, and neighbouring slabs with the same free intervals are
    one region."""
    x0, y0, x1, y1 = core
    edges = sorted({x0, x1} | {min(max(v, x0), x1) for box in keepouts for v in (box[0], box[2])})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        if right - left < 1e-6:
            continue
        middle = (left + right) / 2
        covered = sorted((max(b[1], y0), min(b[3], y1)) for b in keepouts if b[0] < middle < b[2])
        intervals, low = [], y0
        for bottom, top in covered:
            if bottom > low + 1e-6:
                intervals.append((low, bottom))
            low = max(low, top)
        if y1 > low + 1e-6:
            intervals.append((low, y1))
        if slabs and slabs[-1][2] == intervals and abs(slabs[-1][1] - left) < 1e-6:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, intervals])
    return [(left, bottom, right, top) for left, right, intervals in slabs for bottom, top in intervals]


def region_name(box, core):
    """West field, east band or centre strip, by where the region stands."""
    if abs(box[0] - core[0]) < 1e-6 and abs(box[2] - core[2]) > 1e-6:
        return "west"
    if abs(box[2] - core[2]) < 1e-6 and abs(box[0] - core[0]) > 1e-6:
        return "east"
    return "centre"


def spare_grid(box, reach):
    """Columns and rows of groups over one region: the fewest groups whose
    cells (a region split into equal parts) reach no further than `reach` from
    their centre, Manhattan, which is half a part's width plus half its height."""
    width, height = box[2] - box[0], box[3] - box[1]
    best = None
    for columns in range(1, int(width) + 2):
        room = 2 * reach - width / columns
        if room <= 0:
            continue
        rows = max(1, math.ceil(height / room - 1e-9))
        if best is None or columns * rows < best[0] * best[1]:
            best = (columns, rows)
    return best


def pins_taken(path, sides, die):
    """place_pin commands for the pins of another level's kept-pins file (named
    after a top with a fixed die), moved onto this die: each keeps its edge and
    its share of the edge's length, on the same grid of tracks."""
    text = Path(path).read_text()
    placed = re.findall(r"-pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}", text)
    if sorted(name for name, *_ in placed) != sorted(sides):
        raise SystemExit(f"floorplan: {path} places other ports than the netlist has")
    width, height = FIXED_DIES[Path(path).stem]
    grids = {}
    for name, layer, x, y, *_ in placed:
        along = 0 if sides[name] in ("north", "south") else 1
        grids.setdefault((layer, along), set()).add(round(1000 * float((x, y)[along])))
    for key, values in grids.items():
        values = sorted(values)
        pitch = 0
        for low, high in zip(values, values[1:]):
            pitch = math.gcd(pitch, high - low)
        grids[key] = (pitch, values[0] % pitch)
    commands, taken = [], set()
    for name, layer, x, y, size_x, size_y in placed:
        x, y = float(x), float(y)
        side = sides[name]
        along = 0 if side in ("north", "south") else 1
        pitch, offset = grids[(layer, along)]
        share = (x / width, y / height)[along] * (die[2], die[3])[along]
        moved = (round((1000 * share - offset) / pitch) * pitch + offset) / 1000
        if side == "north":
            x, y = moved, round(die[3] - (height - y), 3)
        elif side == "south":
            x = moved
        elif side == "east":
            x, y = round(die[2] - (width - x), 3), moved
        else:
            y = moved
        if (x, y) in taken:
            raise SystemExit(f"floorplan: {name} lands on another pin at {x} {y}")
        taken.add((x, y))
        commands.append((name, f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:g} {y:g}}} "
                               f"-pin_size {{{size_x} {size_y}}}\n", pitch / 1000))
    return commands


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", default="acq_core")
    parser.add_argument("--prefix", default="", help="instance path of the core inside the top, such as u_core.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pins", help="place_pin commands of a release whose pins this layout keeps")
    parser.add_argument("--pin-order", help="kept pins of a fixed-die level, whose order and shares of each edge this layout takes")
    args = parser.parse_args()
    prefix = args.prefix

    masters = read_lef(args.lef)
    site, row = cell_grid(masters)
    margin_x, margin_y = MARGIN_SITES * site, MARGIN_ROWS * row
    channel = CHANNEL_ROWS * row
    pin_depth = PIN_ROWS * row
    pin_width = snap(pin_depth, site, up=True)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        raise SystemExit(f"floorplan: no module {args.top} in {args.netlist}")
    areas, macros = unit_areas(modules, masters, args.top, prefix)
    cell_area = sum(areas.values())
    macro_area = sum(masters[m][0] * masters[m][1] for m, _ in macros.values())

    # Outline
    if args.top in FIXED_DIES:
        die_width, die_height = FIXED_DIES[args.top]
        core_width, core_height = round(die_width - 2 * margin_x, 3), round(die_height - 2 * margin_y, 3)
    else:
        core_width, core_height = derive_outline(cell_area, macro_area, site, row)
    utilization = (cell_area + macro_area) / (core_width * core_height)
    band = rounding_band(core_width, core_height, site, row)
    if not band[0] <= utilization <= band[1]:
        raise SystemExit(f"floorplan: {cell_area:.0f} um2 of cells give a starting utilization of "
                         f"{100 * utilization:.2f}% on the fixed die of {args.top}, outside "
                         f"{100 * band[0]:.2f}% to {100 * band[1]:.2f}%")

    # Unnamed logic of the flattened units, which their guides take in
    module, module_path = core_module(modules, args.top, prefix)
    cell_masters, neighbours = read_connections(args.netlist, module)
    adopted = adopt(cell_masters, neighbours, modules, prefix)
    adopted = {module_path + name: unit for name, unit in adopted.items()}
    guided_area = dict(areas)
    for name, unit in adopted.items():
        master = masters[cell_masters[name[len(module_path):]]]
        guided_area[unit] += master[0] * master[1]
    x0, y0 = margin_x, margin_y
    x1, y1 = round(x0 + core_width, 3), round(y0 + core_height, 3)
    die = (0.0, 0.0, round(x1 + margin_x, 3), round(y1 + margin_y, 3))

    # Macros, each found under its memory wrapper
    found = {}
    for unit in HISTORY + RING + (FIFO,):
        paths = [path for path in macros if path == unit or path.startswith(unit + ".")]
        if len(paths) != 1:
            raise SystemExit(f"floorplan: {len(paths)} macros under {prefix}{unit}: {paths}")
        found[unit] = macros[paths[0]]
    if len(macros) != len(found):
        raise SystemExit(f"floorplan: {len(macros)} macros, of which {len(found)} are planned")
    macros = found
    width = {unit: masters[macros[unit][0]][0] for unit in macros}
    height = {unit: masters[macros[unit][0]][1] for unit in macros}
    west_width = max(width[u] for u in HISTORY)
    east_x = snap(x1 - max(width[u] for u in RING + (FIFO,)), site)
    strip = (x0 + west_width + HALO, east_x - HALO)
    place = {
        "u_hist1": (x0, y1 - height["u_hist1"], "R0"),
        "u_hist0": (x0, y0, "MX"),
        "u_ring.u_bank1": (east_x, y1 - height["u_ring.u_bank1"], "R0"),
    }

    # Band A between the ring banks takes both banks' wrapper strips. Where the
    # east column also holds the FIFO with such bands, band B lies between R0
    # and the FIFO. Otherwise the FIFO is turned to stand in the centre
    # strip's south-east corner with its pins facing east, and band B lies
    # under R0, beside the stream pins.
    band_a_least = 2 * HALO + 2 * pin_depth + channel
    stacked = (core_height - sum(height[u] for u in RING + (FIFO,))) / 2
    if stacked >= band_a_least:
        fifo_turned = False
        band_a = band_b = stacked
        place[FIFO] = (east_x, y0, "MX")
        place["u_ring.u_bank0"] = (east_x, y0 + height[FIFO] + band_b, "MX")
        stream_span = (y0 + height[FIFO] + HALO, place["u_ring.u_bank0"][1] - HALO)
    else:
        fifo_turned = True
        # Both bands get the same height of rows: band A has a halo on each side,
        # band B only under R0.
        rows = snap((core_height - sum(height[u] for u in RING) - 3 * HALO) / 2, row)
        band_b = HALO + rows
        band_a = core_height - sum(height[u] for u in RING) - band_b
        if band_a < band_a_least:
            raise SystemExit(f"floorplan: band A of {band_a:.1f} um cannot hold the banks' wrapper strips")
        place["u_ring.u_bank0"] = (east_x, y0 + band_b, "MX")
        stream_span = (y0, place["u_ring.u_bank0"][1] - HALO)
        # The FIFO's wrapper strip stands between its pins and the east column.
        turned_width, turned_height = height[FIFO], width[FIFO]
        fifo_x = snap(east_x - 2 * HALO - pin_width - turned_width, site)
        # The turned macro's supply bars run across, so only the core grid's
        # TopMetal1 straps cross them. VDD! covers just a band next to the pin
        # edge (beside a few full bars), so the macro moves west, site by site,
        # until a VDD strap lies inside that band.
        pitch, offset, strap = grid_straps("TopMetal1")
        short = [r for r in masters[macros[FIFO][0]][3]["VDD!"] if r[3] - r[1] < height[FIFO] - 1]
        reach = (min(r[1] for r in short), max(r[3] for r in short))
        for _ in range(int(pitch / site) + 1):
            low, high = turn("R90", (0, reach[0], 1, reach[1]), width[FIFO], height[FIFO])[0::2]
            first = x0 + offset + pitch * math.ceil((fifo_x + low + strap - x0 - offset) / pitch)
            if first + strap <= fifo_x + high - strap:
                break
            fifo_x = round(fifo_x - site, 3)
        else:
            raise SystemExit("floorplan: no VDD strap crosses the turned FIFO's supply band")
        if fifo_x - HALO - strip[0] < west_width / 2:
            raise SystemExit(f"floorplan: the turned FIFO leaves {fifo_x - HALO - strip[0]:.1f} um of the centre strip")
        place[FIFO] = (fifo_x, y0, "R90")
    place = {unit: (round(x, 3), round(y, 3), orient) for unit, (x, y, orient) in place.items()}
    boxes = {}
    for unit, (x, y, orient) in place.items():
        w, h = (height[unit], width[unit]) if orient in TURNED else (width[unit], height[unit])
        boxes[unit] = (x, y, round(x + w, 3), round(y + h, 3))

    # Spare cell groups, region by region, each with its own pitch and offset
    keepouts = [(b[0] - HALO, b[1] - HALO, b[2] + HALO, b[3] + HALO) for b in boxes.values()]
    spare_regions = []
    for box in free_regions((x0, y0, x1, y1), keepouts):
        columns, rows = spare_grid(box, SPARE_GRID_REACH)
        pitch = ((box[2] - box[0]) / columns, (box[3] - box[1]) / rows)
        centres = [(round(box[0] + (i + 0.5) * pitch[0], 2), round(box[1] + (j + 0.5) * pitch[1], 2))
                   for j in range(rows) for i in range(columns)]
        spare_regions.append({"region": region_name(box, (x0, y0, x1, y1)), "box": [round(v, 2) for v in box],
                              "grid": [columns, rows], "pitch_um": [round(v, 2) for v in pitch],
                              "offset_um": [round(v / 2, 2) for v in pitch], "centres": centres})
    with open(Path(args.out) / "spares.tcl", "w") as tcl:
        tcl.write(f"# Generated by flow/floorplan.py: spare cell group centres of {args.top}, by region\n")
        tcl.write(f"set ::spare_reach {SPARE_REACH}\n")
        tcl.write("set ::spare_mix {" + " ".join(f"{m} {n}" for m, n in SPARE_MIX) + "}\n")
        tcl.write("set ::spare_groups {\n")
        for region in spare_regions:
            for x, y in region["centres"]:
                tcl.write(f"  {{{region['region']} {x:.2f} {y:.2f}}}\n")
        tcl.write("}\n")

    group_area = sum(masters[m][0] * masters[m][1] * n for m, n in SPARE_MIX + SPARE_TIES)
    spare_centres = [c for region in spare_regions for c in region["centres"]]

    def spare_area(box):
        """Area of the spare groups whose centres lie in a box."""
        return group_area * sum(1 for x, y in spare_centres if box[0] <= x < box[2] and box[1] <= y < box[3])

    # Wrapper strips, on the side that the pins face
    guides = {}
    for unit, (x, y, orient) in place.items():
        bx0, by0, bx1, by1 = boxes[unit]
        face = PINS_FACE[orient]
        if face == "north":
            box = (bx0, by1 + HALO, bx1, by1 + HALO + pin_depth)
        elif face == "south":
            box = (bx0, by0 - HALO - pin_depth, bx1, by0 - HALO)
        elif face == "east":
            box = (bx1 + HALO, by0, bx1 + HALO + pin_width, by1)
        else:
            box = (bx0 - HALO - pin_width, by0, bx0 - HALO, by1)
        wrapper = unit if unit in HISTORY else relative(macros[unit][1], prefix).rsplit(".", 1)[0]
        guides[wrapper] = box

    # Data-flow guides in the west column
    lane_bottom = boxes["u_hist0"][3] + HALO + pin_depth
    lane_top = boxes["u_hist1"][1] - HALO - pin_depth
    half = west_width / 2
    # A lane's guide holds its cells at the guide density in the rows that the
    # fixed spare groups inside it leave free.
    lane_heights = []
    for lane in range(4):
        area = areas.get(f"u_lane{lane}", 0.0)
        height = snap(area / (GUIDE_DENSITY * half), row, up=True)
        left = x0 + (half if lane % 2 else 0.0)
        box = (left, lane_bottom, left + half, lane_bottom + height) if lane < 2 else \
              (left, lane_top - height, left + half, lane_top)
        lane_heights.append(snap((area / GUIDE_DENSITY + spare_area(box)) / half, row, up=True))
    lane_height = max(lane_heights)
    middle = lane_top - lane_bottom - 2 * lane_height
    if middle < 8 * row:
        raise SystemExit(f"floorplan: lanes of {lane_height:.1f} um leave {middle:.1f} um for the CIC")
    for lane in range(4):
        left = x0 + (half if lane % 2 else 0.0)
        if lane < 2:
            box = (left, lane_bottom, left + half, lane_bottom + lane_height)
        else:
            box = (left, lane_top - lane_height, left + half, lane_top)
        guides[f"u_lane{lane}"] = box

    # The sequencer drives the history address pins.
    history_pins = masters[macros["u_hist0"][0]][3]
    address = [(r[0] + r[2]) / 2 for name, rects in history_pins.items()
               if name.startswith("A_ADDR[") for r in rects]
    address_x = x0 + (min(address) + max(address)) / 2
    middle_bottom, middle_top = lane_bottom + lane_height + channel, lane_top - lane_height - channel
    sequencer_area = guided_area.get("u_seq", 0.0)
    sequencer_side = max(60.0, math.sqrt(sequencer_area / SEQUENCER_DENSITY))
    middle_y = (middle_bottom + middle_top) / 2
    guides["u_seq"] = (address_x - sequencer_side / 2, middle_y - sequencer_side / 2,
                       address_x + sequencer_side / 2, middle_y + sequencer_side / 2)
    # The CIC fills the rest of the middle band, all round the sequencer, and
    # reaches into the centre strip as far as its area needs.
    seq_box = guides["u_seq"]
    left, right = seq_box[0] - channel, seq_box[2] + channel
    cic_room = west_width * (middle_top - middle_bottom) - (right - left) * (seq_box[3] - seq_box[1] + 2 * channel) \
        - spare_area((x0, middle_bottom, x0 + west_width, middle_top))
    reach = snap(max(0.0, guided_area["u_cic"] / GUIDE_DENSITY - cic_room) / (middle_top - middle_bottom),
                 site, up=True)
    if reach > (strip[1] - strip[0]) / 2:
        raise SystemExit(f"floorplan: the CIC would take {reach:.1f} um of the centre strip")
    guides["u_cic"] = [(x0, middle_bottom, left, middle_top),
                       (right, middle_bottom, x0 + west_width + reach, middle_top),
                       (left, middle_bottom, right, seq_box[1] - channel),
                       (left, seq_box[3] + channel, right, middle_top)]

    # Root clock gates in the centre strip, under the clock pin
    centre = (x0 + x1) / 2
    guides["u_gate"] = (centre - 60.0, y1 - 20 * row, centre + 60.0, y1 - 4 * row)

    pattern_prefix = re.sub(r"[./]", "[./]", prefix)
    with open(Path(args.out) / "macros.tcl", "w") as tcl:
        tcl.write(f"# Generated by flow/floorplan.py: macro placement and placement guides of {args.top}\n\n")
        tcl.write("# Macros\n")
        for unit, (x, y, orient) in place.items():
            tcl.write(f"place_macro -macro_name {{{macros[unit][1]}}} "
                      f"-location {{{x} {y}}} -orientation {orient} -exact\n")
        tcl.write("\n# Guides\n")
        tcl.write(GUIDE_PROC)
        for unit, boxes_of_unit in guides.items():
            pattern = f"{pattern_prefix}u_gate_*" if unit == "u_gate" else f"{pattern_prefix}{re.sub('[.]', '[./]', unit)}[./]*"
            listed = " ".join("{" + " ".join(f"{v:.2f}" for v in box) + "}"
                              for box in (boxes_of_unit if isinstance(boxes_of_unit, list) else [boxes_of_unit]))
            members = sorted(name for name, owner in adopted.items() if owner == unit)
            lines = [" ".join(members[at:at + 8]) for at in range(0, len(members), 8)]
            extra = " {\n  " + "\n  ".join(lines) + "\n}" if members else ""
            tcl.write(f"::guide {unit}_guide {{{pattern}}} {{{listed}}}{extra}\n")

    # Pins
    ports = modules[args.top][0]
    fifo_box = boxes[FIFO]
    spans = {
        "west": ("left", lane_bottom + lane_height, lane_top - lane_height),
        "east_trigger": ("right", boxes["u_ring.u_bank0"][3] + HALO, boxes["u_ring.u_bank1"][1] - HALO),
        "east_stream": ("right",) + stream_span,
        "north": ("top", strip[0], strip[1]),
        "south": ("bottom", strip[0], fifo_box[0] - HALO if fifo_turned else strip[1]),
    }
    sides = {}
    for port in ports:
        base = port.split("[")[0]
        side = next((s for s, pattern in PIN_SIDES if re.fullmatch(pattern, base)), None)
        if side is None:
            raise SystemExit(f"floorplan: port {port} has no side")
        sides[port] = side
    with open(Path(args.out) / "pins.tcl", "w") as tcl:
        tcl.write(f"# Generated by flow/floorplan.py: pin sides of {args.top}\n\n")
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

    # Pins kept from a release are placed right before the pin placer, which
    # then leaves them where the release had them; each must lie on its side.
    with open(Path(args.out) / "kept_pins.tcl", "w") as tcl:
        tcl.write(f"# Generated by flow/floorplan.py: pins of {args.top} kept from an earlier release\n")
        if args.pins:
            kept = Path(args.pins).read_text()
            placed = re.findall(r"-pin_name \{(\S+)\} -layer \S+ -location \{(\S+) (\S+)\}", kept)
            if sorted(name for name, _, _ in placed) != sorted(ports):
                raise SystemExit(f"floorplan: {args.pins} places other ports than {args.top} has")
            for name, x, y in placed:
                x, y = float(x), float(y)
                edge = min((x, "west"), (die[2] - x, "east"), (y, "south"), (die[3] - y, "north"))[1]
                if edge != sides[name]:
                    raise SystemExit(f"floorplan: {name} lies on the {edge} edge in {args.pins}, planned {sides[name]}")
            tcl.write(f"# from {args.pins}\n")
            tcl.write(kept)
        elif args.pin_order:
            # Each taken pin must stay inside its planned span on this die, give
            # or take the half track that the move onto the grid may cost.
            group_of = {name: key for key, names in groups.items() for name in names}
            tcl.write(f"# from {args.pin_order}, each pin at its share of the edge\n")
            for name, command, pitch in pins_taken(args.pin_order, sides, die):
                x, y = (float(v) for v in re.search(r"-location \{(\S+) (\S+)\}", command).groups())
                if name in group_of:
                    edge, low, high = spans[group_of[name]]
                    at = x if edge in ("top", "bottom") else y
                    if not low - pitch / 2 <= at <= high + pitch / 2:
                        raise SystemExit(f"floorplan: {name} at {at:.2f} um leaves its span {low:.2f} to {high:.2f} um")
                tcl.write(command)

    with open(Path(args.out) / "outline.mk", "w") as make:
        make.write(f"# Generated by flow/floorplan.py: outline of {args.top}\n")
        make.write(f"export DIE_AREA = {' '.join(f'{v:.3f}' for v in die)}\n")
        make.write(f"export CORE_AREA = {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}\n")

    summary = {
        "top": args.top,
        "prefix": prefix,
        "die_fixed": args.top in FIXED_DIES,
        "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "utilization": round(utilization, 4),
        "utilization_band": [round(v, 4) for v in band],
        "die_um": [die[2], die[3]],
        "core_um": [x0, y0, x1, y1],
        "centre_strip_um": [round(v, 2) for v in strip],
        "bands_um": {"A": round(band_a, 2), "B": round(band_b, 2)},
        "unit_area_um2": {k: round(v, 1) for k, v in sorted(areas.items())},
        "guided_area_um2": {k: round(guided_area[k], 1) for k in FLAT_UNITS},
        "adopted_cells": {k: sum(1 for owner in adopted.values() if owner == k) for k in FLAT_UNITS},
        "macros": {macros[u][1]: list(place[u]) + [PINS_FACE[place[u][2]]] for u in place},
        "guides": {k: [[round(v, 2) for v in box] for box in (b if isinstance(b, list) else [b])]
                   for k, b in guides.items()},
        "pin_spans": {k: [v[0], round(v[1], 2), round(v[2], 2)] for k, v in spans.items()},
        "pin_sides": sides,
        "halo_um": HALO,
        "spare_reach_um": SPARE_REACH,
        "spare_regions": spare_regions,
    }
    (Path(args.out) / "floorplan.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"floorplan: {args.top}, cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"die {die[2]:.2f} x {die[3]:.2f} um{' (fixed)' if args.top in FIXED_DIES else ''}, "
          f"utilization {100 * utilization:.2f}%, "
          f"{sum(len(r['centres']) for r in spare_regions)} spare groups in {len(spare_regions)} regions")


if __name__ == "__main__":
    main()
