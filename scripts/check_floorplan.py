#!/usr/bin/env python3
"""Floorplan and scan check of a placed core's DEF."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

HALO_UM = 20.0
UTILIZATION = 0.53
# Dies fixed by statement, by top module; any other die is derived in 3:2.
FIXED_DIES = {
    "acq_core": (2074.08, 1383.48),
    "acq_core_deep": (2372.64, 1583.82),
    "acq_core_fast": (2075.04, 1383.48),
}
PLACED_UTILIZATION_MAX = 0.75
ASPECT = 1.5
TOP_LAYER = "TopMetal1"
FORBIDDEN_LAYERS = ("TopMetal2",)
CLOCK_CHAINS = {"clk": list(range(7)), "pclk": [7]}

# Macro paths below the core's prefix (before u_macro), each with the plan's
# orientation and the side that its pins face
PLANS = {
    "acq_core": {
        "u_hist1": ("R0", "south"),
        "u_hist0": ("MX", "north"),
        "u_ring.u_bank1": ("R0", "south"),
        "u_ring.u_bank0": ("MX", "north"),
        "u_out.u_fifo": ("MX", "north"),
    },
    "acq_core_fast": {
        "u_hist1": ("R0", "south"),
        "u_hist0": ("MX", "north"),
        "u_ring.u_bank1": ("R0", "south"),
        "u_ring.u_bank0": ("MX", "north"),
        "u_out.u_fifo": ("MX", "north"),
    },
    "acq_core_deep": {
        "u_hist1": ("R0", "south"),
        "u_hist0": ("MX", "north"),
        "u_ring.u_bank1": ("R0", "south"),
        "u_ring.u_bank0": ("MX", "north"),
        "u_out.u_fifo": ("R90", "east"),
    },
}

PIN_SIDES = [
    ("west", r"mod_.*"),
    ("east", r"m_axis_.*|trig_in"),
    ("north", r"apb_.*|clk|pclk|rst_n|presetn"),
    ("south", r"scan_.*|test_mode"),
]

DEF_ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
TURNED = ("R90", "R270", "MXR90", "MYR90")
# Where each orientation turns a macro's south edge
SOUTH_TO = {"R0": "south", "MY": "south", "MX": "north", "R180": "north",
            "R90": "east", "MYR90": "east", "R270": "west", "MXR90": "west"}
OPPOSITE = {"south": "north", "north": "south", "east": "west", "west": "east"}


class Failures:
    def __init__(self):
        self.items = []
        self.notes = []

    def fail(self, check, text):
        self.items.append(f"FAIL {check}: {text}")

    def note(self, text):
        self.notes.append(text)


def read_lef(paths):
    """{master: (width, height, class, {pin: direction}, edge)}, with the edge that
    a block's signal pins lie on."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = {pin: direction for pin, direction in
                    re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body)}
            width, height = float(size.group(1)), float(size.group(2))
            edge = None
            if kind and kind.group(1) == "BLOCK":
                lows = [float(y) for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M)
                        if "USE POWER" not in pin.group(2) and "USE GROUND" not in pin.group(2)
                        for y in re.findall(r"RECT\s+[\d.]+\s+([\d.]+)", pin.group(2))]
                edge = "south" if lows and max(lows) < 1.0 else "north" if lows and min(lows) > height - 1.0 else None
            masters[match.group(1)] = (width, height, kind.group(1) if kind else "CORE", pins, edge)
    return masters


def cell_grid(masters):
    """Site width and row height, from the core cells."""
    cells = [m for m in masters.values() if m[2] == "CORE"]
    site = 0
    for width, *_ in cells:
        site = math.gcd(site, round(width * 1000))
    return site / 1000, min(m[1] for m in cells)


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) \d+ ;\n(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    return [s.strip() for s in re.split(r";\s*\n", body) if s.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / unit for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    parts = sections(text)
    components = {}
    for entry in statements(parts.get("COMPONENTS", "")):
        match = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = (master, float(x) / unit, float(y) / unit, orient, status)
        else:
            name, master = entry.split()[1:3]
            components[name] = (master, None, None, None, "UNPLACED")
    pins = {}
    for entry in statements(parts.get("PINS", "")):
        name = entry.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        net = re.search(r"\+ NET (\S+)", entry)
        pins[name] = (layer.group(1) if layer else None,
                      (float(placed.group(1)) / unit, float(placed.group(2)) / unit) if placed else None,
                      net.group(1) if net else None, "SPECIAL" in entry)
    nets = {}
    for entry in statements(parts.get("NETS", "")):
        name = entry.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
    routing_layers = set(re.findall(r"(?:ROUTED|NEW|RECT|POLYGON) (\w+)",
                                    parts.get("NETS", "") + parts.get("SPECIALNETS", "")))
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    return {"name": design.group(1) if design else None, "die": die, "components": components,
            "pins": pins, "nets": nets, "layers": routing_layers}


def side_of(point, die, tolerance=1.0):
    x, y = point
    x0, y0, x1, y1 = die
    if abs(x - x0) <= tolerance:
        return "west"
    if abs(x - x1) <= tolerance:
        return "east"
    if abs(y - y0) <= tolerance:
        return "south"
    if abs(y - y1) <= tolerance:
        return "north"
    return "inside"


def macro_box(entry, masters):
    master, x, y, orient, _ = entry
    width, height = masters[master][:2]
    if DEF_ORIENT.get(orient, orient) in TURNED:
        width, height = height, width
    return (x, y, x + width, y + height)


def check_outline(design, masters, plan, top, result):
    """A fixed die must be its statement's, a derived one 3:2. Rounding a derived
    core up to whole rows and sites costs at most one row and one site column,
    so its starting utilization lies that step under 53%, and a fixed die may
    lie that step either side."""
    x0, y0, x1, y1 = design["die"]
    fixed = FIXED_DIES.get(top)
    if fixed:
        if (round(x1 - x0, 2), round(y1 - y0, 2)) != fixed:
            result.fail("outline", f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, fixed at {fixed[0]} x {fixed[1]} um")
    else:
        ratio = (x1 - x0) / (y1 - y0)
        if abs(ratio - ASPECT) > 0.01 * ASPECT:
            result.fail("outline", f"die {x1 - x0:.2f} x {y1 - y0:.2f} um is {ratio:.3f}:1, not 3:2")
    cx0, cy0, cx1, cy1 = plan["core_um"]
    width, height = cx1 - cx0, cy1 - cy0
    site, row = cell_grid(masters)
    step = (row * width + site * height) / (width * height)
    low, high = UTILIZATION - step, UTILIZATION + (step if fixed else 0.0)
    start = (plan["cell_area_um2"] + plan["macro_area_um2"]) / (width * height)
    if not low - 1e-4 <= start <= high + 1e-4:
        result.fail("utilization", f"starting utilization {100 * start:.2f}%, outside {100 * low:.2f}% "
                    f"to {100 * high:.2f}% for a {'fixed' if fixed else 'derived'} die")
    return width * height


def check_utilization(design, masters, core, result):
    area = 0.0
    for name, (master, *_rest) in design["components"].items():
        if master not in masters:
            result.fail("cells", f"{name} has master {master} without a LEF view")
            continue
        width, height = masters[master][:2]
        if not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            area += width * height
    placed = area / core
    result.note(f"placed utilization {placed:.3f} (cells and macros over the core)")
    if placed > PLACED_UTILIZATION_MAX:
        result.fail("utilization", f"placed utilization {placed:.3f} over {PLACED_UTILIZATION_MAX}")


def check_macros(design, masters, plan, top, prefix, result):
    cx0, cy0, cx1, cy1 = plan["core_um"]
    planned = PLANS.get(top)
    if planned is None:
        result.fail("macros", f"no macro plan for {top}")
        return {}
    blocks = {n for n, e in design["components"].items() if masters.get(e[0], (0, 0, ""))[2] == "BLOCK"}
    start = re.escape(prefix).replace(r"\.", "[./]") if prefix else ""
    boxes, faces = {}, {}
    for unit, (orient, facing) in planned.items():
        pattern = start + re.escape(unit).replace(r"\.", "[./]") + r"[./].*u_macro"
        names = [n for n in blocks if re.fullmatch(pattern, n)]
        if len(names) != 1:
            result.fail("macros", f"{len(names)} macros under {prefix}{unit}")
            continue
        name = names[0]
        blocks.discard(name)
        entry = design["components"][name]
        if entry[4] not in ("FIXED", "FIRM", "PLACED"):
            result.fail("macros", f"{name} is not placed")
            continue
        box = macro_box(entry, masters)
        boxes[name] = box
        actual = DEF_ORIENT.get(entry[3], entry[3])
        edge = masters[entry[0]][4]
        face = SOUTH_TO[actual] if edge == "south" else OPPOSITE[SOUTH_TO[actual]] if edge == "north" else None
        faces[name] = face
        if actual != orient or face != facing:
            result.fail("orientation", f"{name} is {actual} with its pins facing {face}, "
                        f"the plan has {orient} facing {facing}")
        if box[0] < cx0 - 0.01 or box[1] < cy0 - 0.01 or box[2] > cx1 + 0.01 or box[3] > cy1 + 0.01:
            result.fail("macros", f"{name} lies outside the core")
        flush = min(abs(box[0] - cx0), abs(box[2] - cx1), abs(box[1] - cy0), abs(box[3] - cy1))
        if flush > 0.5:
            result.fail("macros", f"{name} is {flush:.2f} um from the nearest core edge, not flush")
    for name in sorted(blocks):
        result.fail("macros", f"{name} is not in the plan of {top}")
    names = list(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                result.fail("macros", f"{first} overlaps {second}")
    # Logic in front of the pins: room to the core edge or to the next macro
    for name, box in boxes.items():
        face = faces[name]
        if face is None:
            result.fail("orientation", f"{name} has no pin edge in its LEF")
            continue
        axis = 0 if face in ("east", "west") else 1
        ahead = face in ("east", "north")
        edge = box[axis + 2] if ahead else box[axis]
        room = (cx1 if axis == 0 else cy1) - edge if ahead else edge - (cx0 if axis == 0 else cy0)
        for other, obox in boxes.items():
            across = 1 - axis
            if other == name or not (obox[across] < box[across + 2] and box[across] < obox[across + 2]):
                continue
            gap = obox[axis] - edge if ahead else edge - obox[axis + 2]
            if gap >= -0.01:
                room = min(room, gap)
        if room < 2 * HALO_UM:
            result.fail("orientation", f"{name} has its pins {room:.1f} um from the next edge or macro, facing no logic")
    return boxes


def check_halo(design, masters, boxes, result):
    keepouts = [(n, (b[0] - HALO_UM, b[1] - HALO_UM, b[2] + HALO_UM, b[3] + HALO_UM)) for n, b in boxes.items()]
    intruders = 0
    for name, entry in design["components"].items():
        master, x, y = entry[:3]
        if x is None or masters.get(master, (0, 0, "BLOCK"))[2] == "BLOCK":
            continue
        width, height = masters[master][:2]
        for macro, (kx0, ky0, kx1, ky1) in keepouts:
            if x < kx1 - 1e-3 and kx0 < x + width - 1e-3 and y < ky1 - 1e-3 and ky0 < y + height - 1e-3:
                intruders += 1
                if intruders <= 5:
                    result.fail("halo", f"{name} lies within {HALO_UM:g} um of {macro}")
    if intruders > 5:
        result.fail("halo", f"{intruders} cells in all lie within a macro's keep-out")


def check_pins(design, result):
    x0, y0, x1, y1 = design["die"]
    for name, (layer, point, _net, special) in design["pins"].items():
        if special:
            continue
        base = name.split("[")[0]
        expected = next((side for side, pattern in PIN_SIDES if re.fullmatch(pattern, base)), None)
        if expected is None:
            result.fail("pins", f"{name} has no side in the pin plan")
            continue
        if point is None:
            result.fail("pins", f"{name} is not placed")
            continue
        actual = side_of(point, design["die"])
        if actual != expected:
            result.fail("pins", f"{name} is on the {actual} side, the plan has {expected}")
        if name == "clk" and abs(point[0] - (x0 + x1) / 2) > 0.05 * (x1 - x0):
            result.fail("pins", f"clk is {point[0] - (x0 + x1) / 2:.1f} um from the middle of the north edge")


def check_layers(design, config, result):
    used = {layer for layer, *_ in design["pins"].values() if layer} | design["layers"]
    for layer in FORBIDDEN_LAYERS:
        if layer in used:
            result.fail("layers", f"{layer} is used; it belongs to the chip grid")
    top = re.search(r"^export MAX_ROUTING_LAYER\s*=\s*(\S+)", config, re.M)
    if not top or top.group(1) != TOP_LAYER:
        result.fail("layers", f"the flow's top routing layer is {top.group(1) if top else 'unset'}, not {TOP_LAYER}")


def check_scan(design, masters, result):
    components, nets, pins = design["components"], design["nets"], design["pins"]
    scan_flops = {n for n, e in components.items() if "SCD" in masters.get(e[0], (0, 0, "", {}))[3]}
    if not scan_flops:
        result.fail("scan", "no scan flops")
        return
    plain = [n for n, e in components.items()
             if "CLK" in masters.get(e[0], (0, 0, "", {}))[3] and "D" in masters[e[0]][3] and n not in scan_flops]
    if plain:
        result.fail("scan", f"{len(plain)} flops are not scan flops, such as {plain[0]}")

    pin_of = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            pin_of[(inst, pin)] = net
    net_of_port = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                net_of_port[pin] = net

    def direction(inst, pin):
        return masters.get(components[inst][0], (0, 0, "", {}))[3].get(pin, "INPUT")

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                return ("PIN", pin)
            if direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def root(net, through=("CLK", "A")):
        for _ in range(64):
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            inst = source[0]
            inputs = [p for p in through if (inst, p) in pin_of]
            if not inputs:
                return None
            net = pin_of[(inst, inputs[0])]
        return None

    if not any(pin_of.get((flop, "SCD")) for flop in scan_flops):
        result.note("scan chains not stitched yet: chain checks skipped")
        return

    def through_buffers(net):
        """Nets that carry the value of net over buffers and inverter pairs, as repair leaves them."""
        reached, queue, visited = [], [(net, 0)], set()
        while queue and len(visited) < 10000:
            net, parity = queue.pop()
            if (net, parity) in visited:
                continue
            visited.add((net, parity))
            if parity == 0:
                reached.append(net)
            for inst, pin in nets.get(net, []):
                if inst == "PIN" or pin != "A":
                    continue
                master = components[inst][0]
                if master.startswith("sg13g2_buf") and (inst, "X") in pin_of:
                    queue.append((pin_of[(inst, "X")], parity))
                elif master.startswith("sg13g2_inv") and (inst, "Y") in pin_of:
                    queue.append((pin_of[(inst, "Y")], 1 - parity))
        return reached

    seen = set()
    for clock, numbers in CLOCK_CHAINS.items():
        for number in numbers:
            net = net_of_port.get(f"scan_in[{number}]")
            chain = []
            end = None
            while net is not None and len(chain) <= len(scan_flops):
                loads = [(i, p) for n in through_buffers(net) for i, p in nets.get(n, []) if i != "PIN" and p == "SCD"]
                if len(loads) > 1:
                    result.fail("scan", f"chain {number}: net {net} feeds {len(loads)} scan inputs")
                    break
                if not loads:
                    end = net
                    break
                flop = loads[0][0]
                if flop in seen:
                    result.fail("scan", f"chain {number}: {flop} is in two chains")
                    break
                seen.add(flop)
                chain.append(flop)
                net = pin_of.get((flop, "Q"))
            if not chain:
                result.fail("scan", f"chain {number} is empty")
                continue
            reached = {p for n in through_buffers(end) for i, p in nets.get(n, []) if i == "PIN"}
            if f"scan_out[{number}]" not in reached:
                result.fail("scan", f"chain {number} does not end at scan_out[{number}]")
            domains = {root(pin_of.get((flop, "CLK"))) for flop in chain}
            if domains != {clock}:
                result.fail("scan", f"chain {number} mixes clock roots {sorted(map(str, domains))}, planned {clock}")
            last = chain[-1]
            data_loads = [(i, p) for i, p in nets.get(pin_of.get((last, "Q")), []) if i != "PIN" and i != last]
            if len(data_loads) == 1 and data_loads[0][1] == "D":
                result.fail("scan", f"chain {number} ends on {last}, which feeds only the flop {data_loads[0][0]}")
            result.note(f"chain {number} on {clock}: {len(chain)} flops")
    missing = scan_flops - seen
    if missing:
        result.fail("scan", f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    unrooted = [f for f in scan_flops if root(pin_of.get((f, "SCE"))) != "scan_en"]
    if unrooted:
        result.fail("scan", f"{len(unrooted)} scan enables do not reach scan_en, such as {unrooted[0]}")


def run(def_path, plan_path, config_path, lefs, top=None, prefix=None):
    # Exit status 2 means an input could not be read, so the check never passes silently.
    result = Failures()
    try:
        masters = read_lef(lefs)
        design = read_def(def_path)
        # A macro without a LEF among those given is read from their folder, so
        # that one list serves the cases of both cores.
        missing = {entry[0] for entry in design["components"].values()} - set(masters)
        nearby = [Path(lefs[-1]).parent / f"{master}.lef" for master in sorted(missing)]
        masters.update(read_lef([path for path in nearby if path.exists()]))
        plan = json.loads(Path(plan_path).read_text())
        config = Path(config_path).read_text()
    except (OSError, ValueError, AttributeError) as error:
        print(f"check_floorplan: cannot read the inputs: {error}")
        return 2, []
    top = top or design["name"]
    prefix = plan.get("prefix", "") if prefix is None else prefix
    core = check_outline(design, masters, plan, top, result)
    check_utilization(design, masters, core, result)
    boxes = check_macros(design, masters, plan, top, prefix, result)
    check_halo(design, masters, boxes, result)
    check_pins(design, result)
    check_layers(design, config, result)
    check_scan(design, masters, result)
    return (1 if result.items else 0), result.items + result.notes


def self_test(folder, lefs):
    """Each case must end as its name says: good_* passes, bad_CHECK[.VARIANT] fails
    with the named check. A case reads the plan CASE.json, or else TOP.json for
    the top that its DEF names."""
    folder = Path(folder)
    cases = sorted(folder.glob("*.def"))
    if not cases:
        print(f"check_floorplan: no cases in {folder}")
        return 2
    ok = True
    for case in cases:
        plan = case.with_suffix(".json")
        if not plan.exists():
            design = re.search(r"^DESIGN (\S+) ;", case.read_text(), re.M)
            plan = folder / f"{design.group(1) if design else 'none'}.json"
        status, lines = run(case, plan, folder / "config.mk", lefs)
        expected = case.stem.split(".")[0].split("_", 1)
        if expected[0] == "good":
            passed = status == 0
        else:
            passed = status == 1 and any(line.startswith(f"FAIL {expected[1]}:") for line in lines)
        print(f"{'ok  ' if passed else 'BAD '} {case.name}: exit {status}")
        for line in lines:
            if line.startswith("FAIL"):
                print(f"     {line}")
        ok &= passed
    return 0 if ok else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", help="top module; the DEF's design by default")
    parser.add_argument("--prefix", help="instance path of the core inside the top; the plan's by default")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--floorplan")
    parser.add_argument("--config")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--self-test")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.self_test, args.lef)
    if not (args.def_path and args.floorplan and args.config):
        parser.error("--def, --floorplan and --config are needed")
    status, lines = run(args.def_path, args.floorplan, args.config, args.lef, args.top, args.prefix)
    for line in lines:
        print(line)
    print("check_floorplan: " + ("PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
