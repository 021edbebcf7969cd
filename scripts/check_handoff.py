#!/usr/bin/env python3
"""Checks of the hand-off views against the layout, the floorplan and the port budgets."""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

# IHP SG13G2 GDS layers
GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
PIN_DATATYPE = 2
LABEL_DATATYPE = 25
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SIDE_LAYER = {"north": "Metal2", "south": "Metal2", "east": "Metal3", "west": "Metal3"}
CORNER_VOLTAGE = {"slow": 1.08, "typ": 1.20, "fast": 1.32}
CORNER_C_SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
MODE_CASE = {"func": "0", "shift": "1"}
# Top of the views, set from --top
TOP = "acq_core"
# Model tables are read at these points: a clock and data slew of 0.1 ns and
# the specification's 20 fF load.
SLEW_NS = 0.1
LOAD_PF = 0.020
TOLERANCE = 0.002
# The chip takes the slow model for setup and the fast one for hold. There a
# model may read a port's slack this much better than our own timing of it at
# the same corner, with no driver on the pin and no slew at it.
MODEL_CHECK = {"slow": "setup", "fast": "hold"}
OPTIMISM_NS = 0.002
# Inputs have arcs of their own for each check, so they are held in the other
# check too, more loosely. Outputs there are only shown, because one
# clock-to-output table serves both checks.
INPUT_RESIDUAL_NS = 0.015


class Report:
    def __init__(self):
        self.failures = []

    def check(self, condition, view, message):
        if not condition:
            self.failures.append(f"{view}: {message}")
        return condition

    def note(self, view, message):
        print(f"check_handoff {view}: {message}")


# Netlist

def netlist_ports(path):
    text = Path(path).read_text()
    module = re.search(rf"module\s+{TOP}\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not module:
        raise ValueError(f"{path}: no module {TOP}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", module.group(2), re.M):
        for name in (n.strip() for n in names.split(",")):
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    return ports, modules, text


# LEF

def parse_lef_macros(path):
    """Pins of each macro: direction, use, rectangles by layer, antenna areas."""
    macros = {}
    macro = pin = layer = None
    section = None
    for raw in Path(path).read_text().splitlines():
        line = raw.split("#")[0].strip()
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro = {"pins": {}, "obs": {}, "size": None, "class": None}
            macros[words[1]] = macro
            section = "macro"
        elif macro is None:
            continue
        elif key == "SIZE" and section == "macro":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "CLASS" and section == "macro":
            macro["class"] = words[1]
        elif key == "PIN" and section == "macro":
            pin = {"direction": None, "use": "SIGNAL", "rects": [], "gate": 0.0, "diff": 0.0, "gate_stated": False, "diff_stated": False}
            macro["pins"][words[1]] = pin
            section = "pin"
            model = "OXIDE1"
        elif key == "OBS":
            section = "obs"
        elif key == "END" and section == "pin" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
            section = "macro"
        elif key == "END" and section == "obs" and len(words) == 1:
            section = "macro"
        elif key == "END" and len(words) > 1 and words[1] in macros:
            macro = None
            section = None
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT" and section in ("pin", "obs"):
            values = [float(v) for v in words[1:5]]
            if section == "pin":
                pin["rects"].append((layer, values))
            else:
                macro["obs"].setdefault(layer, []).append(values)
        elif section == "pin":
            if key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key == "ANTENNAMODEL":
                model = words[1]
            elif key == "ANTENNAGATEAREA" and model == "OXIDE1":
                pin["gate"] += float(words[1])
                pin["gate_stated"] = True
            elif key == "ANTENNADIFFAREA":
                pin["diff"] += float(words[1])
                pin["diff_stated"] = True
    return macros


def def_port_nets(path, ports):
    """Die area and the cell pins on each port's net, from the DEF."""
    die = None
    masters = {}
    connections = {}
    section = None
    pending = ""
    with open(path) as lines:
        for line in lines:
            stripped = line.strip()
            if stripped.startswith("DIEAREA"):
                values = [int(v) for v in re.findall(r"-?\d+", stripped)]
                die = values
            elif stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("COMPONENTS "):
                section = "components"
            elif stripped.startswith("END COMPONENTS"):
                section = None
            elif stripped.startswith("NETS "):
                section = "nets"
            elif stripped.startswith("END NETS"):
                section = None
            elif section == "components" and stripped.startswith("- "):
                words = stripped.split()
                masters[words[1]] = words[2]
            elif section == "nets":
                if stripped.startswith("- "):
                    pending = stripped
                elif pending:
                    pending += " " + stripped
                if pending and (";" in stripped or re.search(r"\s\+\s", pending)):
                    head = re.split(r"\s\+\s|;", pending)[0]
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    ports_here = [p for i, p in pins if i == "PIN"]
                    for port in ports_here:
                        if port in ports:
                            connections[port] = [(i, p) for i, p in pins if i != "PIN"]
                    pending = ""
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return (width, height), masters, connections


def check_lef(report, lef_path, ports, def_path, cell_lefs, sides):
    view = "lef"
    macros = parse_lef_macros(lef_path)
    if not report.check(TOP in macros, view, f"no MACRO {TOP}"):
        return None
    macro = macros[TOP]
    die, masters, connections = def_port_nets(def_path, ports)
    report.check(macro["class"] == "BLOCK", view, f"CLASS {macro['class']}, not BLOCK")
    report.check(macro["size"] and all(abs(a - b) < 0.001 for a, b in zip(macro["size"], die)), view,
                 f"SIZE {macro['size']} differs from the die {die}")
    width, height = die

    # Signal pins: names, directions, sides and layers
    signal = {n: p for n, p in macro["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    report.check(set(signal) == set(ports), view,
                 f"pins differ from the netlist: missing {sorted(set(ports) - set(signal))[:5]}, extra {sorted(set(signal) - set(ports))[:5]}")
    for name, pin in signal.items():
        if name not in ports:
            continue
        report.check(pin["direction"] == ports[name].upper(), view, f"{name} is {pin['direction']}, the netlist has {ports[name]}")
        if not report.check(len(pin["rects"]) >= 1, view, f"{name} has no shape"):
            continue
        layer, (x1, y1, x2, y2) = pin["rects"][0]
        touching = {"west": x1 <= 0.001, "east": abs(x2 - width) < 0.001, "south": y1 <= 0.001, "north": abs(y2 - height) < 0.001}
        side = sides.get(name)
        report.check(side is not None, view, f"{name} has no side in the floorplan")
        if side:
            report.check(touching[side], view, f"{name} is not on the {side} edge ({x1} {y1} {x2} {y2})")
            report.check(layer == SIDE_LAYER[side], view, f"{name} is on {layer}, the {side} edge uses {SIDE_LAYER[side]}")

    # Supply pins on TopMetal1
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name)
        if not report.check(pin is not None and pin["use"] == use, view, f"no {use} pin {name}"):
            continue
        layers = {layer for layer, _ in pin["rects"]}
        report.check(layers == {"TopMetal1"}, view, f"{name} on {sorted(layers)}, not TopMetal1 alone")
        report.note(view, f"{name}: {len(pin['rects'])} TopMetal1 straps")

    # Obstructions on Metal1 to TopMetal1 and nothing on TopMetal2
    for layer in METALS:
        report.check(layer in macro["obs"], view, f"no obstruction on {layer}")
    used = set(macro["obs"]) | {layer for pin in macro["pins"].values() for layer, _ in pin["rects"]}
    report.check("TopMetal2" not in used, view, "a shape on TopMetal2")

    # Antenna areas against the cells on each port's net
    cells = {}
    for path in cell_lefs:
        cells.update(parse_lef_macros(path))
    diodes = 0
    inputs = 0
    for name, pin in signal.items():
        if name not in connections:
            report.check(False, view, f"{name}: no net in the DEF")
            continue
        gate = diff = 0.0
        for instance, cell_pin in connections[name]:
            master = cells.get(masters.get(instance, ""), {}).get("pins", {}).get(cell_pin)
            if master is None:
                report.check(False, view, f"{name}: no LEF pin for {instance}/{cell_pin}")
                continue
            diff += master["diff"]
            if master["direction"] == "INPUT":
                gate += master["gate"]
            if masters[instance].startswith("sg13g2_antenna"):
                diodes += 1
        report.check(abs(pin["gate"] - gate) < TOLERANCE and abs(pin["diff"] - diff) < TOLERANCE, view,
                     f"{name}: antenna gate {pin['gate']:.4f} diff {pin['diff']:.4f}, the layout has {gate:.4f} and {diff:.4f}")
        if pin["direction"] == "INPUT":
            inputs += 1
            report.check(pin["gate_stated"], view, f"input {name} states no ANTENNAGATEAREA")
        else:
            report.check(pin["diff_stated"], view, f"output {name} states no ANTENNADIFFAREA")
    protected = sum(1 for n, p in signal.items() if p["direction"] == "INPUT" and p["diff"] > 0)
    report.note(view, f"antenna areas match the layout; {protected} of {inputs} inputs carry diode area ({diodes} diodes on port nets)")
    return macro


# GDS

def check_gds(report, gds_path, macro):
    view = "gds"
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(gds_path))
    tops = [cell.name for cell in layout.top_cells()]
    if not report.check(tops == [TOP], view, f"top cells {tops}, not {TOP} alone"):
        return
    top = layout.cell(TOP)
    box = top.dbbox()
    width, height = macro["size"]
    report.check(abs(box.left) < 0.001 and abs(box.bottom) < 0.001 and abs(box.right - width) < 0.001 and abs(box.top - height) < 0.001,
                 view, f"extent {box} differs from the LEF's {width} x {height}")
    topmetal2 = [layout.find_layer(GDS_LAYERS["TopMetal2"], datatype) for datatype in (0, PIN_DATATYPE)]
    count = sum(top.begin_shapes_rec(index).at_end() is False for index in topmetal2 if index is not None)
    report.check(count == 0, view, "shapes on TopMetal2")

    # Pin shapes and labels against the LEF
    labels = {}
    pins = {}
    for name, number in GDS_LAYERS.items():
        label_layer = layout.find_layer(number, LABEL_DATATYPE)
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if label_layer is not None:
            for shape in top.shapes(label_layer).each():
                if shape.is_text():
                    labels.setdefault(shape.text_string, []).append((name, shape.text_dpos))
        if pin_layer is not None:
            for shape in top.shapes(pin_layer).each():
                pins.setdefault(name, []).append(shape.dbbox())
    checked = 0
    for name, pin in macro["pins"].items():
        found = labels.get(name, [])
        if not report.check(found, view, f"no label {name}"):
            continue
        for layer, (x1, y1, x2, y2) in pin["rects"]:
            lef_box = db.DBox(x1, y1, x2, y2)
            shape_match = any(abs(b.left - x1) < 0.001 and abs(b.bottom - y1) < 0.001 and abs(b.right - x2) < 0.001
                              and abs(b.top - y2) < 0.001 for b in pins.get(layer, []))
            report.check(shape_match, view, f"{name}: no {layer} pin shape at {x1} {y1} {x2} {y2}")
        layer_boxes = [(layer, db.DBox(*rect)) for layer, rect in pin["rects"]]
        report.check(any(any(layer == label_layer and box.contains(point) for layer, box in layer_boxes)
                         for label_layer, point in found), view, f"{name}: label off its LEF pin")
        checked += 1
    report.note(view, f"{box.width():.2f} x {box.height():.2f} um, nothing on TopMetal2, {checked} pins placed as the LEF states")


# Liberty

def parse_liberty(text):
    """Nested groups as (name, args, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;]+?)\s*;|(\w+)\s*\(((?:[^();"]|"[^"]*")*)\)\s*;|(\}))')
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise ValueError(f"Liberty: cannot read near {text[position:position + 60]!r}")
        position = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(5):
            stack[-1][2].setdefault(match.group(5), []).append(match.group(6))
        else:
            stack.pop()
    return root


def numbers(value):
    return [float(v) for v in re.findall(r"-?\d+(?:\.\d*)?(?:[eE]-?\d+)?", value)]


def lookup(table, templates, point):
    """Table value at point (variable name to value), linear between the indices and clamped at the ends."""
    name, args, attributes, _ = table
    template = templates.get(args, {})
    values = [numbers(row) for row in re.findall(r'"([^"]*)"', attributes["values"][0])]
    if args == "scalar":
        return values[0][0]
    axes = []
    for number in (1, 2):
        variable = template.get(f"variable_{number}")
        index = attributes.get(f"index_{number}") or template.get(f"index_{number}")
        if variable:
            axes.append((point[variable], numbers(index[0])))

    def weights(value, index):
        if len(index) == 1:
            return [(0, 1.0)]
        value = min(max(value, index[0]), index[-1])
        for i in range(len(index) - 1):
            if value <= index[i + 1]:
                fraction = (value - index[i]) / (index[i + 1] - index[i])
                return [(i, 1 - fraction), (i + 1, fraction)]
        return [(len(index) - 1, 1.0)]

    if len(axes) == 1:
        row = values[0] if len(values) == 1 else [r[0] for r in values]
        return sum(w * row[i] for i, w in weights(*axes[0]))
    return sum(w1 * w2 * values[i][j] for i, w1 in weights(*axes[0]) for j, w2 in weights(*axes[1]))


def liberty_pins(path):
    root = parse_liberty(Path(path).read_text())
    library = root[3][0]
    templates = {g[1]: {k: (v if not k.startswith("index") else v) for k, v in g[2].items()}
                 for g in library[3] if g[0] == "lu_table_template"}
    cells = [g for g in library[3] if g[0] == "cell"]
    pins = {}
    for cell in cells:
        for group in cell[3]:
            members = [group] if group[0] == "pin" else [g for g in group[3] if g[0] == "pin"] if group[0] == "bus" else []
            for pin in members:
                pins[pin[1]] = pin
    return library, templates, cells, pins


def arc_values(pin, templates, related, kinds, tables, point):
    found = []
    for timing in (g for g in pin[3] if g[0] == "timing"):
        attributes = timing[2]
        if attributes.get("related_pin") != related or attributes.get("timing_type") not in kinds:
            continue
        for table in timing[3]:
            if table[0] in tables:
                found.append(lookup(table, templates, point))
    return found


def spec_budget(limits, port, clock_period, key):
    """(min, max) delay of the specification's first func entry that names the port."""
    for entry in limits.get("timing", {}).get("port", []):
        if "func" not in entry.get("modes", ["func"]):
            continue
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in entry["name"]):
            continue
        if f"{key}_ns" in entry:
            return tuple(entry[f"{key}_ns"])
        if f"{key}_pct" in entry:
            low, high = entry[f"{key}_pct"]
            return (low * clock_period / 100, high * clock_period / 100)
    return None


def check_liberty(report, path, corner, ports, sdc, limits, arrival):
    view = f"lib {corner}"
    library, templates, cells, pins = liberty_pins(path)
    report.check(library[1] == f"{TOP}_{corner}", view, f"library {library[1]}")
    report.check([c[1] for c in cells] == [TOP], view, f"cells {[c[1] for c in cells]}")
    voltage = float(library[2].get("nom_voltage", "nan"))
    report.check(abs(voltage - CORNER_VOLTAGE[corner]) < 0.001, view, f"nom_voltage {voltage}")
    report.check(set(ports) <= set(pins), view, f"pins missing: {sorted(set(ports) - set(pins))[:5]}")
    clocks = sdc["clocks"]
    for name in clocks:
        pin = pins.get(name)
        if not report.check(pin is not None and pin[2].get("clock") == "true", view, f"{name} is no clock pin"):
            continue
        report.check(float(pin[2].get("capacitance", 0)) > 0, view, f"{name} has no capacitance")
        types = {t[2].get("timing_type") for t in pin[3] if t[0] == "timing"}
        report.check({"min_clock_tree_path", "max_clock_tree_path"} <= types, view, f"{name} has no clock tree path")
    point = {"related_pin_transition": SLEW_NS, "constrained_pin_transition": SLEW_NS,
             "input_net_transition": SLEW_NS, "total_output_net_capacitance": LOAD_PF}
    margins = []
    for name, direction in sorted(ports.items()):
        if name in clocks:
            continue
        pin = pins.get(name)
        if pin is None:
            continue
        related = sdc["port_clock"].get(name)
        if related is None and direction == "output":
            report.check(False, view, f"{name}: no clock in the hand-off constraints")
            continue
        if direction == "input":
            report.check(float(pin[2].get("capacitance", 0)) > 0, view, f"{name} has no capacitance")
            candidates = [related] if related else sorted(clocks)
            setups = [v for c in candidates for v in arc_values(pin, templates, c, {"setup_rising"}, {"rise_constraint", "fall_constraint"}, point)]
            holds = [v for c in candidates for v in arc_values(pin, templates, c, {"hold_rising"}, {"rise_constraint", "fall_constraint"}, point)]
            report.check(setups, view, f"{name}: no setup arc against {' or '.join(candidates)}")
            if name in sdc["async"]:
                report.note(view, f"{name}: asynchronous reset with a setup (recovery) arc only, because its hold is false-pathed")
            else:
                report.check(holds, view, f"{name}: no hold arc against {' or '.join(candidates)}")
            if related is None:
                continue
            period, setup_uncertainty, hold_uncertainty = clocks[related]
            budget = spec_budget(limits, name, period, "input")
            if budget and setups and holds:
                setup_margin = period - setup_uncertainty - max(setups) - (arrival[related] + budget[1])
                hold_margin = (arrival[related] + budget[0]) - (min(holds) + hold_uncertainty)
                margins.append((name, "input", budget, setup_margin, hold_margin))
        else:
            lates = arc_values(pin, templates, related, {"rising_edge"}, {"cell_rise", "cell_fall"}, point)
            if not report.check(lates, view, f"{name}: no clock-to-output arc from {related}"):
                continue
            period, setup_uncertainty, hold_uncertainty = clocks[related]
            budget = spec_budget(limits, name, period, "output")
            if budget:
                setup_margin = period + arrival[related] - budget[1] - setup_uncertainty - max(lates)
                hold_margin = min(lates) - (arrival[related] - budget[0] + hold_uncertainty)
                margins.append((name, "output", budget, setup_margin, hold_margin))

    # Port budgets, each group by its worst port
    groups = {}
    for name, kind, budget, setup_margin, hold_margin in margins:
        key = (re.sub(r"\[\d+\]$", "", name), kind, budget)
        worst = groups.get(key)
        groups[key] = (budget, min(setup_margin, worst[1] if worst else 1e9), min(hold_margin, worst[2] if worst else 1e9))
    for (group, kind, _), (budget, setup_margin, hold_margin) in sorted(groups.items()):
        report.note(view, f"{group} {kind} budget {budget[0]:g} to {budget[1]:g} ns: model margin setup {setup_margin:+.3f} ns, hold {hold_margin:+.3f} ns")
        report.check(setup_margin >= 0 and hold_margin >= 0, view, f"{group}: the model does not meet the {kind} budget")
    return groups


def port_group(name, direction):
    prefix = re.match(r"m_axis_|[a-z]+_", name)
    return f"{prefix.group(0) if prefix else name}* {direction}s"


def check_optimism(report, path, corner, ports, sdc, arrival, own):
    """Each port's slack as the chip reads it from the model against our own at the same budget."""
    view = f"lib {corner}"
    held = MODEL_CHECK[corner]
    _, templates, _, pins = liberty_pins(path)
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
             "input_net_transition": 0.0, "total_output_net_capacitance": LOAD_PF}
    early = sdc["derate"].get("-early", 1.0)
    late = sdc["derate"].get("-late", 1.0)
    worst = {}
    compared = 0
    for name, direction in sorted(ports.items()):
        related = sdc["port_clock"].get(name)
        if related is None or name not in pins or (name, "max") not in sdc["delays"]:
            continue
        period, setup_uncertainty, hold_uncertainty = sdc["clocks"][related]
        low, high = sdc["delays"][(name, "min")], sdc["delays"][(name, "max")]
        pin = pins[name]
        model = {}
        if direction == "input":
            setups = arc_values(pin, templates, related, {"setup_rising"}, {"rise_constraint", "fall_constraint"}, point)
            holds = arc_values(pin, templates, related, {"hold_rising"}, {"rise_constraint", "fall_constraint"}, point)
            if setups:
                model["setup"] = period - setup_uncertainty - max(setups) - (arrival[related] + high)
            if holds:
                model["hold"] = (arrival[related] + low) - (max(holds) + hold_uncertainty)
        else:
            lates = arc_values(pin, templates, related, {"rising_edge"}, {"cell_rise", "cell_fall"}, point)
            if lates:
                model["setup"] = period + arrival[related] - high - setup_uncertainty - late * max(lates)
                model["hold"] = early * min(lates) - (arrival[related] - low + hold_uncertainty)
        for check in ("setup", "hold"):
            if (name, check) not in own:
                continue
            if not report.check(check in model, view, f"{name}: no {check} arc to compare with our own slack"):
                continue
            compared += 1
            excess = model[check] - own[(name, check)]
            if check == held:
                limit = OPTIMISM_NS
            elif direction == "input":
                limit = INPUT_RESIDUAL_NS
            else:
                limit = None
            report.check(limit is None or excess <= limit, view, f"{name}: the model reads {check} slack {model[check]:+.3f} ns, "
                                                                  f"{1000 * excess:.0f} ps better than our own {own[(name, check)]:+.3f} ns")
            key = (port_group(name, direction), check)
            if key not in worst or excess > worst[key][0]:
                worst[key] = (excess, name)
    report.check(compared > 0, view, "no port slack to compare with the model")

    # Worst model less own of each group, the other check as a residual
    other = "hold" if held == "setup" else "setup"
    report.note(view, f"held for {held} to at most {1000 * OPTIMISM_NS:.0f} ps better than our own timing; {other} is the residual")
    for group in sorted({group for group, _ in worst}):
        figures = []
        for check in (held, other):
            if (group, check) in worst:
                excess, name = worst[(group, check)]
                label = check if check == held else f"{check} residual"
                figures.append(f"{label} {round(1000 * excess):+d} ps ({name})")
        report.note(view, f"{group}, model less own: {', '.join(figures)}")


# SDC

def parse_sdc(path):
    text = Path(path).read_text().replace("\\\n", " ")
    clocks = {}
    port_clock = {}
    delays = {}
    cases = {}
    asynchronous = set()
    derates = set()
    derate = {}
    for line in text.splitlines():
        if line.startswith("create_clock"):
            name = re.search(r"-name (\S+)", line).group(1)
            clocks[name] = [float(re.search(r"-period (\S+)", line).group(1)), 0.0, 0.0]
        elif line.startswith("set_clock_uncertainty"):
            value, clock = re.search(r"([\d.]+) (\S+)\s*$", line).groups()
            clocks[clock][1 if "-setup" in line else 2] = float(value)
        elif line.startswith(("set_input_delay", "set_output_delay")):
            value = float(line.split()[1])
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line).group(1)
            port = re.search(r"\[get_ports \{(\S+)\}\]\s*$", line).group(1)
            bound = "max" if " -max" in line else "min"
            port_clock[port] = clock
            delays[(port, bound)] = value
        elif line.startswith("set_case_analysis"):
            value, port = re.search(r"set_case_analysis (\S+) \[get_ports \{(\S+)\}\]", line).groups()
            cases[port] = value
        elif line.startswith("set_false_path -hold") and "get_ports" in line:
            asynchronous.update(re.findall(r"get_ports \{(\S+)\}", line))
        elif line.startswith("set_timing_derate"):
            derates.add(line.split()[1])
            derate[line.split()[1]] = float(line.split()[-1])
    return {"clocks": clocks, "port_clock": port_clock, "delays": delays, "cases": cases, "async": asynchronous, "derates": derates,
            "derate": derate}


def check_sdc(report, path, mode, ports, limits):
    view = f"sdc {mode}"
    sdc = parse_sdc(path)
    expected = {}
    for entry in limits.get("timing", {}).get("clock", []):
        if mode in entry.get("modes", [mode]):
            for name in entry["name"]:
                expected[name] = (entry["period_ns"], entry["uncertainty_ns"])
    for name, (period, (hold, setup)) in expected.items():
        clock = sdc["clocks"].get(name)
        report.check(clock is not None and abs(clock[0] - period) < 1e-6 and abs(clock[1] - setup) < 1e-6 and abs(clock[2] - hold) < 1e-6,
                     view, f"clock {name} is {clock}, the specification gives {period} ns, uncertainty {setup}/{hold}")
    report.check(sdc["derates"] >= {"-early", "-late"}, view, "no early and late derates")
    for port, value in (("scan_en", MODE_CASE[mode]), ("test_mode", MODE_CASE[mode])):
        report.check(sdc["cases"].get(port) == value, view, f"{port} is not held at {value}")
    unconstrained = [p for p in ports if p not in sdc["clocks"] and p not in sdc["cases"] and p not in sdc["async"]
                     and not ((p, "max") in sdc["delays"] and (p, "min") in sdc["delays"])]
    report.check(not unconstrained, view, f"ports without both delays: {unconstrained[:5]}")
    report.note(view, f"clocks {', '.join(f'{n} {c[0]:g} ns' for n, c in sorted(sdc['clocks'].items()))}; "
                      f"{len(ports) - len(unconstrained)} of {len(ports)} ports constrained")
    return sdc


# SPEF

def check_spef(report, path, corner, ports):
    view = f"spef {corner}"
    header = {}
    names = {}
    port_names = set()
    nets = 0
    section = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("*D_NET"):
                nets += 1
                continue
            if nets:
                continue
            words = line.split()
            if not words:
                continue
            if words[0] in ("*DESIGN", "*C_UNIT", "*DIVIDER", "*T_UNIT"):
                header[words[0]] = words[1:]
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif section == "*NAME_MAP" and words[0].startswith("*"):
                names[words[0]] = words[1]
            elif section == "*PORTS":
                port_names.add(names.get(words[0], words[0]).replace("\\", ""))
    report.check(header.get("*DESIGN") == [f'"{TOP}"'], view, f"design {header.get('*DESIGN')}")
    scale = float(header.get("*C_UNIT", ["nan"])[0])
    report.check(abs(scale - CORNER_C_SCALE[corner]) < 1e-6, view, f"capacitance unit {scale}, the corner takes {CORNER_C_SCALE[corner]}")
    report.check(set(ports) <= port_names, view, f"ports missing: {sorted(set(ports) - port_names)[:5]}")
    report.check(nets > 30000, view, f"only {nets} nets")
    report.note(view, f"{nets} nets, capacitance unit {scale} pF")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--cell-lef", nargs="+", required=True, help="cell and macro LEFs of the layout")
    parser.add_argument("--floorplan", required=True, help="floorplan.json with the pin sides")
    parser.add_argument("--limits", required=True, help="the specification's limits")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--top", default="acq_core", help="top cell of the views")
    args = parser.parse_args()
    global TOP
    TOP = args.top

    import json
    report = Report()
    folder = Path(args.dir)
    limits = tomllib.loads(Path(args.limits).read_text())
    sides = json.loads(Path(args.floorplan).read_text())["pin_sides"]
    if isinstance(sides, str):
        sides = json.loads(sides.replace("'", '"'))

    ports, modules, netlist = netlist_ports(folder / f"{TOP}.v")
    report.check(modules == [TOP], "netlist", f"modules {modules}, not {TOP} alone")
    sram_count = len(re.findall(r"^\s*RM_IHPSG13_1P_\w+\s", netlist, re.M))
    report.check(sram_count == 5, "netlist", f"{sram_count} SRAM instances, not 5")
    report.note("netlist", f"{len(ports)} ports, {sram_count} SRAMs")

    macro = check_lef(report, folder / f"{TOP}.lef", ports, args.def_path, args.cell_lef, sides)
    if macro:
        check_gds(report, folder / f"{TOP}.gds", macro)
    sdcs = {mode: check_sdc(report, folder / f"{TOP}_{mode}.sdc", mode, ports, limits) for mode in args.modes}
    for corner in args.corners:
        log = (folder / f"lib_{corner}.log").read_text()
        arrival = {clock: float(value) for clock, value in re.findall(r"^handoff lib \w+: (\w+) mean arrival ([\d.]+) ns", log, re.M)}
        report.check(set(arrival) == set(sdcs["func"]["clocks"]), f"lib {corner}", f"mean arrivals {arrival} in lib_{corner}.log")
        own = {(name, check): float(value) for name, check, value in
               re.findall(rf"^own {corner}: (\S+) (setup|hold) slack (\S+)$", log, re.M)}
        if set(arrival) == set(sdcs["func"]["clocks"]):
            check_liberty(report, folder / f"{TOP}_{corner}.lib", corner, ports, sdcs["func"], limits, arrival)
            check_optimism(report, folder / f"{TOP}_{corner}.lib", corner, ports, sdcs["func"], arrival, own)
        check_spef(report, folder / f"{TOP}_{corner}.spef", corner, ports)

    for failure in report.failures:
        print(f"check_handoff FAIL {failure}")
    print(f"check_handoff: {'PASS' if not report.failures else 'FAIL'} ({len(report.failures)} faults)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        print(f"check_handoff: FAIL, cannot run: {error}")
        sys.exit(1)
