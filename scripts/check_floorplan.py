#!/usr/bin/env python3
"""Floorplan and scan check of a placed acq_core DEF."""

import argparse
import json
import re
import sys
from pathlib import Path

HALO_UM = 20.0
UTILIZATION = 0.53
PLACED_UTILIZATION_MAX = 0.75
ASPECT = 1.5
TOP_LAYER = "TopMetal1"
FORBIDDEN_LAYERS = ("TopMetal2",)
CLOCK_CHAINS = {"clk": list(range(7)), "pclk": [7]}

# Macro paths (before u_macro), the plan's orientation, and where the pins face
MACROS = {
    "u_hist1": ("R0", "down"),
    "u_hist0": ("MX", "up"),
    "u_ring.u_bank1": ("R0", "down"),
    "u_ring.u_bank0": ("MX", "up"),
    "u_out.u_fifo": ("MX", "up"),
}

PIN_SIDES = [
    ("west", r"mod_.*"),
    ("east", r"m_axis_.*|trig_in"),
    ("north", r"apb_.*|clk|pclk|rst_n|presetn"),
    ("south", r"scan_.*|test_mode"),
]

DEF_ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class Failures:
    def __init__(self):
        self.items = []
        self.notes = []

    def fail(self, check, text):
        self.items.append(f"FAIL {check}: {text}")

    def note(self, text):
        self.notes.append(text)


def read_lef(paths):
    """{master: (width, height, class, {pin: direction})}."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = {pin: direction for pin, direction in
                    re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body)}
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                       kind.group(1) if kind else "CORE", pins)
    return masters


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
    return {"die": die, "components": components, "pins": pins, "nets": nets, "layers": routing_layers}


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
    if DEF_ORIENT.get(orient, orient) in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_outline(design, plan, result):
    x0, y0, x1, y1 = design["die"]
    ratio = (x1 - x0) / (y1 - y0)
    if abs(ratio - ASPECT) > 0.01 * ASPECT:
        result.fail("outline", f"die {x1 - x0:.2f} x {y1 - y0:.2f} um is {ratio:.3f}:1, not 3:2")
    cx0, cy0, cx1, cy1 = plan["core_um"]
    core = (cx1 - cx0) * (cy1 - cy0)
    start = (plan["cell_area_um2"] + plan["macro_area_um2"]) / core
    if not UTILIZATION - 0.01 <= start <= UTILIZATION + 0.002:
        result.fail("utilization", f"starting utilization {start:.3f}, planned {UTILIZATION}")
    return core


def check_utilization(design, masters, core, result):
    area = 0.0
    for name, (master, *_rest) in design["components"].items():
        if master not in masters:
            result.fail("cells", f"{name} has master {master} without a LEF view")
            continue
        width, height, kind, _ = masters[master]
        if not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            area += width * height
    placed = area / core
    result.note(f"placed utilization {placed:.3f} (cells and macros over the core)")
    if placed > PLACED_UTILIZATION_MAX:
        result.fail("utilization", f"placed utilization {placed:.3f} over {PLACED_UTILIZATION_MAX}")


def check_macros(design, masters, plan, result):
    cx0, cy0, cx1, cy1 = plan["core_um"]
    boxes = {}
    for unit, (orient, facing) in MACROS.items():
        names = [n for n, e in design["components"].items()
                 if masters.get(e[0], (0, 0, ""))[2] == "BLOCK" and re.fullmatch(
                     re.escape(unit) + r"[./].*u_macro", n)]
        if len(names) != 1:
            result.fail("macros", f"{len(names)} macros under {unit}")
            continue
        name = names[0]
        entry = design["components"][name]
        if entry[4] not in ("FIXED", "FIRM", "PLACED"):
            result.fail("macros", f"{name} is not placed")
            continue
        box = macro_box(entry, masters)
        boxes[name] = box
        actual = DEF_ORIENT.get(entry[3], entry[3])
        if actual != orient:
            result.fail("orientation", f"{name} is {actual}, the plan has {orient} (pins facing {facing})")
        # IHP SRAM pins lie on the macro's bottom edge; MX turns them to the top.
        pin_edge = box[1] if actual in ("R0", "MY") else box[3]
        room = pin_edge - cy0 if pin_edge == box[1] else cy1 - pin_edge
        if room < 2 * HALO_UM:
            result.fail("orientation", f"{name} has its pins {room:.1f} um from the core edge, facing no logic")
        if box[0] < cx0 - 0.01 or box[1] < cy0 - 0.01 or box[2] > cx1 + 0.01 or box[3] > cy1 + 0.01:
            result.fail("macros", f"{name} lies outside the core")
        flush_x = min(abs(box[0] - cx0), abs(box[2] - cx1))
        if flush_x > 0.5:
            result.fail("macros", f"{name} is {flush_x:.2f} um from the core's side edge, not flush")
    names = list(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                result.fail("macros", f"{first} overlaps {second}")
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


def run(def_path, plan_path, config_path, lefs):
    # Exit status 2 means an input could not be read, so the check never passes silently.
    result = Failures()
    try:
        masters = read_lef(lefs)
        design = read_def(def_path)
        plan = json.loads(Path(plan_path).read_text())
        config = Path(config_path).read_text()
    except (OSError, ValueError, AttributeError) as error:
        print(f"check_floorplan: cannot read the inputs: {error}")
        return 2, []
    core = check_outline(design, plan, result)
    check_utilization(design, masters, core, result)
    boxes = check_macros(design, masters, plan, result)
    check_halo(design, masters, boxes, result)
    check_pins(design, result)
    check_layers(design, config, result)
    check_scan(design, masters, result)
    return (1 if result.items else 0), result.items + result.notes


def self_test(folder, lefs):
    """Each case must end as its name says: good_* passes, bad_* fails with the named check."""
    folder = Path(folder)
    cases = sorted(folder.glob("*.def"))
    if not cases:
        print(f"check_floorplan: no cases in {folder}")
        return 2
    ok = True
    for case in cases:
        status, lines = run(case, folder / "floorplan.json", folder / "config.mk", lefs)
        expected = case.stem.split("_", 1)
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
    status, lines = run(args.def_path, args.floorplan, args.config, args.lef)
    for line in lines:
        print(line)
    print("check_floorplan: " + ("PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
