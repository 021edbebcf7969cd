#!/usr/bin/env python3
"""Per-instance power of a layout, summed by cell class, register group and clock branch."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path


class InputError(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(text, path):
    """Tokens with their line numbers."""
    tokens = []
    position = 0
    line = 1
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise InputError(f"{path}:{line}: unparsed Liberty text")
        position = match.end()
        token = match.group()
        if not (token[0].isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token, line))
        line += token.count("\n")
    if position != len(text):
        raise InputError(f"{path}:{line}: unparsed Liberty text")
    return tokens


def read_liberty(path, cells):
    """Cell kinds and pin directions, from groups and attributes only."""
    tokens = liberty_tokens(Path(path).read_text(), path)
    stack = []
    cell = None
    pin = None
    index = 0

    def fail(at):
        raise InputError(f"{path}:{tokens[min(at, len(tokens) - 1)][1]}: unparsed Liberty statement")

    while index < len(tokens):
        token = tokens[index][0]
        if token == "}":
            if not stack:
                fail(index)
            closed = stack.pop()
            if closed in ("pin", "bus"):
                pin = None
            elif closed == "cell":
                cell = None
            index += 1
            continue
        if index + 1 >= len(tokens):
            fail(index)
        after = tokens[index + 1][0]
        if after == ":":
            # simple attribute, ended by a semicolon or by the end of its line
            end = index + 2
            while end < len(tokens) and tokens[end][0] not in (";", "}") and tokens[end][1] == tokens[index][1]:
                end += 1
            value = " ".join(word for word, _ in tokens[index + 2:end]).strip('"')
            if cell is not None:
                if pin is not None and token == "direction":
                    cells[cell]["pins"][pin]["direction"] = value
                elif pin is not None and token == "clock" and value == "true":
                    cells[cell]["pins"][pin]["clock"] = True
                elif pin is not None and token == "function":
                    cells[cell]["pins"][pin]["function"] = value
                elif pin is None and token == "clock_gating_integrated_cell":
                    cells[cell]["kind"] = "gate"
            index = end + 1 if end < len(tokens) and tokens[end][0] == ";" else end
            continue
        if after != "(":
            fail(index)
        close = index + 2
        while close < len(tokens) and tokens[close][0] != ")":
            close += 1
        if close >= len(tokens):
            fail(index)
        arguments = [word.strip('"') for word, _ in tokens[index + 2:close] if word != ","]
        following = tokens[close + 1][0] if close + 1 < len(tokens) else ";"
        if following == "{":
            stack.append(token)
            if token == "cell" and arguments:
                cell = arguments[0]
                cells[cell] = {"kind": "logic", "pins": {}}
            elif token in ("pin", "bus") and cell is not None and len(stack) >= 2 and stack[-2] == "cell":
                pin = arguments[0]
                cells[cell]["pins"][pin] = {"direction": None, "clock": False, "function": None}
            elif token in ("ff", "latch", "ff_bank", "latch_bank") and cell is not None \
                    and cells[cell]["kind"] != "gate":
                cells[cell]["kind"] = "register"
            elif token == "memory" and cell is not None:
                cells[cell]["kind"] = "memory"
            index = close + 2
        else:
            # complex attribute, with or without its semicolon
            index = close + 2 if following == ";" else close + 1
    if stack:
        raise InputError(f"{path}: unbalanced braces")


def classify_buffers(cells):
    """A one-input, one-output cell whose output is its input or its inverse passes a clock on."""
    for cell in cells.values():
        if cell["kind"] != "logic":
            continue
        inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
        outputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "output"]
        if len(inputs) == 1 and len(outputs) == 1:
            function = (cell["pins"][outputs[0]]["function"] or "").replace(" ", "")
            if function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'", f"({inputs[0]})", f"(!{inputs[0]})", f"!({inputs[0]})"):
                cell["kind"] = "buffer"


# Netlist

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{}:;,.=]", re.S)


def verilog_tokens(text, path):
    position = 0
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise InputError(f"{path}:{line}: unparsed netlist line")
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith("//") or token.startswith("/*"):
            continue
        tokens.append((token, match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise InputError(f"{path}:{line}: unparsed netlist line")
    return tokens


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Cell instances of a flat structural netlist: name -> (cell, {pin: [nets]})."""
    text = Path(path).read_text()
    tokens = verilog_tokens(text, path)
    buses = {}
    instances = {}
    ports = {}
    aliases = {}
    index = 0

    def line_of(at):
        return text.count("\n", 0, tokens[min(at, len(tokens) - 1)][1]) + 1

    def fail(at):
        raise InputError(f"{path}:{line_of(at)}: unparsed netlist line")

    def expect(at, value):
        if at >= len(tokens) or tokens[at][0] != value:
            fail(at)
        return at + 1

    def expression(at):
        """Nets of one connection, most significant bit first."""
        token = tokens[at][0]
        if token == "{":
            nets = []
            at += 1
            while True:
                part, at = expression(at)
                nets.extend(part)
                if tokens[at][0] == ",":
                    at += 1
                    continue
                return nets, expect(at, "}")
        if re.match(r"\d+'", token):
            return [f"constant {token}"], at + 1
        if token in ("(", ")", ",", ";", "[", "]", ".", "=", "}"):
            fail(at)
        name = plain(token)
        at += 1
        if tokens[at][0] == "[":
            high = int(tokens[at + 1][0])
            if tokens[at + 2][0] == ":":
                low = int(tokens[at + 3][0])
                at = expect(at + 4, "]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], at
            return [f"{name}[{high}]"], expect(at + 2, "]")
        if name in buses:
            high, low = buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], at
        return [name], at

    statement = 0
    ended = False
    try:
        while index < len(tokens):
            statement = index
            token = tokens[index][0]
            if token == "module":
                index += 2
                if tokens[index][0] == "(":
                    while tokens[index][0] != ")":
                        index += 1
                    index += 1
                index = expect(index, ";")
            elif token == "endmodule":
                ended = True
                index += 1
            elif token in ("input", "output", "inout", "wire"):
                index += 1
                width = None
                if tokens[index][0] == "[":
                    width = (int(tokens[index + 1][0]), int(tokens[index + 3][0]))
                    index = expect(index + 4, "]")
                while True:
                    name = plain(tokens[index][0])
                    if width:
                        buses[name] = width
                    if token != "wire":
                        ports[name] = token
                    index += 1
                    if tokens[index][0] == ",":
                        index += 1
                        continue
                    index = expect(index, ";")
                    break
            elif token == "assign":
                left, index = expression(index + 1)
                index = expect(index, "=")
                right, index = expression(index)
                index = expect(index, ";")
                if len(left) != len(right):
                    fail(index - 1)
                aliases.update(zip(left, right))
            elif re.match(r"[A-Za-z_\\]", token) and index + 2 < len(tokens) and tokens[index + 2][0] == "(":
                cell = token
                name = plain(tokens[index + 1][0])
                index += 3
                pins = {}
                while tokens[index][0] != ")":
                    index = expect(index, ".")
                    pin = tokens[index][0]
                    index = expect(index + 1, "(")
                    if tokens[index][0] == ")":
                        nets = []
                    else:
                        nets, index = expression(index)
                    index = expect(index, ")")
                    pins[pin] = nets
                    if tokens[index][0] == ",":
                        index += 1
                index = expect(index + 1, ";")
                if name in instances:
                    raise InputError(f"{path}:{line_of(index - 1)}: instance {name} appears twice")
                instances[name] = (cell, pins)
            else:
                fail(index)
    except (IndexError, ValueError):
        fail(statement)
    if not ended or not instances:
        raise InputError(f"{path}: no complete module")

    # An assigned net is the same wire as its source.
    def source_of(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    if aliases:
        for cell, pins in instances.values():
            for pin, nets in pins.items():
                pins[pin] = [source_of(net) for net in nets]
    return instances, ports


# Per-instance power

def read_power(path):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise InputError(f"{path}:1: header is not {' '.join(expected)}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 6:
                    raise ValueError
                rows[row[0]] = (row[1], float(row[5]))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed power line") from None
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


# Register groups by RTL name. The first rule that matches a register's name inside its unit wins.

GROUPS = {
    "u_cic": [
        ("integrator stage", r"integrator$"),
        ("history stage", r"history$"),
        ("snapshot", r"snapshot$"),
        ("set buffer", r"buffer$"),
        ("comb pipe", r"pipe$"),
    ],
    "u_lane": [
        ("sample", r"sample$"),
        ("weight", r"weight$"),
        ("partial_high", r"partial_high$"),
        ("partial_low", r"partial_low$"),
        ("product", r"product$"),
        ("accumulator", r"accumulator$"),
        ("result", r"result$"),
    ],
    "u_ctrl": [
        ("configuration", r"(config|cfg)_"),
        ("status counters", r"(set_count|set_first|set_last|run_cycles|lane_busy_cycles|stall_cycles|lost_cic"
                            r"|lost_ring|stall_peak|stall_longest)$"),
        ("stall window and length", r"(window_position|window_stalls|stall_length)$"),
        ("handshake copies", r"(host_\w+|reg_\w+|request_taken|u_req_sync\.\w+)$"),
    ],
}


def register_of(instance):
    """Unit and register name of a flop: u_lane0/accumulator[3]$_DFF_P_ -> u_lane0, accumulator."""
    name = re.sub(r"\$.*$", "", instance)
    name = re.sub(r"\[\d+\]", "", name)
    parts = re.split(r"[./]", name, maxsplit=1)
    unit = parts[0]
    register = parts[1] if len(parts) > 1 else parts[0]
    return unit, register


def group_of(unit, register):
    rules = GROUPS.get(re.sub(r"\d+$", "", unit), [])
    for label, pattern in rules:
        if re.search(pattern, register):
            return label
    return "other" if rules else register


# Clock branches

def branch_name(gate):
    """A gate's branch is named after its wrapper instance."""
    return re.sub(r"\.u_cell$", "", gate)


def trace_clocks(instances, ports, cells, roots):
    """Walk every clock from its port through buffers and gates to its registers and macros."""
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if cells[cell]["pins"][pin]["direction"] != "output":
                for net in nets:
                    loads[net].append((name, pin))

    branch_of = {}
    parent = {}
    tree = defaultdict(list)
    sinks = defaultdict(list)
    strays = []
    for root in roots:
        if ports.get(root) != "input":
            raise InputError(f"clock {root} is not an input port of the netlist")
        parent[root] = None
        pending = [(root, root)]
        while pending:
            net, branch = pending.pop()
            for name, pin in loads[net]:
                cell, pins = instances[name]
                library = cells[cell]
                kind = library["kind"]
                clock_pin = library["pins"][pin]["clock"]
                if kind == "buffer" and name not in branch_of:
                    branch_of[name] = branch
                    tree[branch].append(name)
                    for output, pin_info in library["pins"].items():
                        if pin_info["direction"] == "output":
                            pending.extend((out_net, branch) for out_net in pins.get(output, []))
                elif kind == "gate" and clock_pin and name not in branch_of:
                    gate = branch_name(name)
                    branch_of[name] = gate
                    parent[gate] = branch
                    tree[gate].append(name)
                    for output, pin_info in library["pins"].items():
                        if pin_info["direction"] == "output":
                            pending.extend((out_net, gate) for out_net in pins.get(output, []))
                elif kind == "register" and clock_pin or kind == "memory":
                    sinks[branch].append(name)
                elif name not in branch_of:
                    strays.append((name, pin, branch))
    return tree, sinks, parent, strays


def root_of(branch, parent, roots):
    """The root gate (directly below a port's tree) or the port that a branch hangs from."""
    while parent.get(branch) not in roots and parent.get(branch) is not None:
        branch = parent[branch]
    return branch


def trunk_buffers(tree, instances, cells, branch, gates):
    """Buffers of a port's tree that reach at least one gate."""
    members = set(tree[branch])
    net_driver = {}
    for name in members:
        cell, pins = instances[name]
        for pin, nets in pins.items():
            if cells[cell]["pins"][pin]["direction"] == "output":
                for net in nets:
                    net_driver[net] = name
    feeds_gate = set()
    for gate in gates:
        cell, pins = instances[gate]
        clock_nets = [net for pin, nets in pins.items() if cells[cell]["pins"][pin]["clock"] for net in nets]
        pending = list(clock_nets)
        while pending:
            driver = net_driver.get(pending.pop())
            if driver and driver not in feeds_gate:
                feeds_gate.add(driver)
                cell, pins = instances[driver]
                pending.extend(net for pin, nets in pins.items()
                               if cells[cell]["pins"][pin]["direction"] == "input" for net in nets)
    return feeds_gate


# Report

def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def per_flop(watts, count):
    return f"{watts * 1e6 / count:.2f}" if count else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="per-instance power table of sign-off (instances.tsv)")
    parser.add_argument("--netlist", required=True, help="final netlist of the same layout")
    parser.add_argument("--liberty", required=True, action="append", help="Liberty of every cell in the netlist")
    parser.add_argument("--clock", action="append", help="clock input port (default clk and pclk)")
    args = parser.parse_args()
    roots = args.clock or ["clk", "pclk"]

    for path in [args.instances, args.netlist, *args.liberty]:
        if not Path(path).is_file():
            raise InputError(f"{path}: no such file")
    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    classify_buffers(cells)
    power = read_power(args.instances)
    instances, ports = read_netlist(args.netlist)

    unknown = sorted({cell for cell, _ in instances.values() if cell not in cells})
    if unknown:
        raise InputError(f"no Liberty cell for {', '.join(unknown[:5])}")
    for name, (cell, pins) in instances.items():
        missing = [pin for pin in pins if pin not in cells[cell]["pins"]]
        if missing:
            raise InputError(f"{name}: pin {missing[0]} is not in the Liberty cell {cell}")
        if name not in power:
            raise InputError(f"{name} of the netlist has no power line")
        if power[name][0] != cell:
            raise InputError(f"{name} is {cell} in the netlist and {power[name][0]} in the power table")

    tree, sinks, parent, strays = trace_clocks(instances, ports, cells, roots)
    clock_cells = {name for members in tree.values() for name in members}
    gates = {name for name in clock_cells if cells[instances[name][0]]["kind"] == "gate"}

    # Cell classes
    classes = defaultdict(lambda: [0, 0.0])
    flops = []
    for name, (cell, watts) in power.items():
        kind = cells.get(cell, {"kind": "physical"})["kind"] if name in instances else "physical"
        if name in gates:
            label = "clock gates"
        elif name in clock_cells:
            label = "clock buffers and inverters"
        elif kind == "register":
            label = "flip-flops"
            flops.append(name)
        elif kind == "memory":
            label = "SRAM macros"
        else:
            label = "other logic"
        classes[label][0] += 1
        classes[label][1] += watts
    total = sum(watts for _, watts in power.values())
    order = ["flip-flops", "clock buffers and inverters", "clock gates", "SRAM macros", "other logic"]
    rows = [(label, classes[label][0], milliwatts(classes[label][1]), f"{100 * classes[label][1] / total:.1f}")
            for label in order]
    rows.append(("total", len(power), milliwatts(total), "100.0"))
    print(f"Power by cell class ({args.instances})\n")
    print(table(["class", "cells", "mW", "%"], rows))
    physical = sum(1 for name in power if name not in instances)
    print(f"\n{physical} cells of the power table are not in the netlist (fill and antenna cells).\n")
    macros = sorted((name, watts) for name, (cell, watts) in power.items()
                    if name in instances and cells[cell]["kind"] == "memory")
    if macros:
        print("SRAM macros\n")
        print(table(["instance", "cell", "mW"], [(name, power[name][0], milliwatts(watts)) for name, watts in macros]))
        print()

    # Registers by unit and group
    units = defaultdict(lambda: [0, 0.0])
    groups = defaultdict(lambda: [0, 0.0])
    for name in flops:
        unit, register = register_of(name)
        watts = power[name][1]
        units[unit][0] += 1
        units[unit][1] += watts
        family = re.sub(r"\d+$", "", unit)
        if family in GROUPS:
            key = (family if family == "u_lane" else unit, group_of(unit, register))
            groups[key][0] += 1
            groups[key][1] += watts
            if family == "u_lane":
                groups[(unit, "all")][0] += 1
                groups[(unit, "all")][1] += watts
    rows = [(unit, count, milliwatts(watts), per_flop(watts, count))
            for unit, (count, watts) in sorted(units.items(), key=lambda item: -item[1][1])]
    count = sum(c for c, _ in units.values())
    watts = sum(w for _, w in units.values())
    rows.append(("all", count, milliwatts(watts), per_flop(watts, count)))
    print("Flip-flops by unit\n")
    print(table(["unit", "flops", "mW", "uW per flop"], rows))
    for family in GROUPS:
        members = [(key, value) for key, value in groups.items()
                   if (key[0] == family or re.sub(r"\d+$", "", key[0]) == family) and key[1] != "all"]
        rows = [(label, count, milliwatts(watts), per_flop(watts, count))
                for (_, label), (count, watts) in sorted(members, key=lambda item: -item[1][1])]
        title = "all lanes together" if family == "u_lane" else family
        print(f"\nFlip-flops of {title} by group\n")
        print(table(["group", "flops", "mW", "uW per flop"], rows))
    lanes = sorted((key[0], value) for key, value in groups.items() if key[1] == "all")
    if lanes:
        rows = [(unit, count, milliwatts(watts), per_flop(watts, count)) for unit, (count, watts) in lanes]
        print("\nFlip-flops of each lane\n")
        print(table(["lane", "flops", "mW", "uW per flop"], rows))

    # Clock branches, nested gates folded into the root gate above them
    branches = defaultdict(lambda: {"buffers": 0, "buffer_w": 0.0, "gates": 0, "gate_w": 0.0,
                                    "flops": 0, "flop_w": 0.0, "macros": 0, "macro_w": 0.0})
    for branch, members in tree.items():
        top = branch if branch in roots else root_of(branch, parent, roots)
        for name in members:
            watts = power[name][1]
            if name in gates:
                branches[top]["gates"] += 1
                branches[top]["gate_w"] += watts
            else:
                branches[top]["buffers"] += 1
                branches[top]["buffer_w"] += watts
    for branch, members in sinks.items():
        top = branch if branch in roots else root_of(branch, parent, roots)
        for name in members:
            kind = cells[instances[name][0]]["kind"]
            key = "macro" if kind == "memory" else "flop"
            branches[top][key + "s"] += 1
            branches[top][key + "_w"] += power[name][1]
    rows = []
    for root in roots:
        below = [b for b in branches if b not in roots and parent.get(b) == root]
        trunk = trunk_buffers(tree, instances, cells, root, [g for g in gates if parent.get(branch_name(g)) == root])
        free_w = sum(power[name][1] for name in tree[root] if name not in trunk)
        trunk_w = sum(power[name][1] for name in trunk)
        entry = branches[root]
        if below:
            rows.append((f"{root}, trunk to the gates", len(trunk), milliwatts(trunk_w), "", "", "", ""))
            rows.append((f"{root}, free part", entry["buffers"] - len(trunk), milliwatts(free_w), "",
                         entry["flops"], milliwatts(entry["flop_w"]), entry["macros"]))
        else:
            rows.append((root, entry["buffers"], milliwatts(entry["buffer_w"]), "",
                         entry["flops"], milliwatts(entry["flop_w"]), entry["macros"]))
        for branch in sorted(below):
            entry = branches[branch]
            rows.append((branch, entry["buffers"], milliwatts(entry["buffer_w"]),
                         f"{entry['gates']}, {milliwatts(entry['gate_w'])}",
                         entry["flops"], milliwatts(entry["flop_w"]), entry["macros"]))
    buffers = sum(entry["buffers"] for entry in branches.values())
    buffer_w = sum(entry["buffer_w"] for entry in branches.values())
    gate_w = sum(entry["gate_w"] for entry in branches.values())
    rows.append(("all", buffers, milliwatts(buffer_w), f"{len(gates)}, {milliwatts(gate_w)}",
                 sum(entry["flops"] for entry in branches.values()),
                 milliwatts(sum(entry["flop_w"] for entry in branches.values())),
                 sum(entry["macros"] for entry in branches.values())))
    print("\nClock branches\n")
    print(table(["branch", "buffers", "buffer mW", "gates, mW", "flops", "flop mW", "SRAMs"], rows))
    units_below = defaultdict(lambda: defaultdict(int))
    for branch, members in sinks.items():
        top = branch if branch in roots else root_of(branch, parent, roots)
        for name in members:
            if cells[instances[name][0]]["kind"] == "register":
                units_below[top][register_of(name)[0]] += 1
    rows = [(branch, ", ".join(f"{unit} {count}" for unit, count in sorted(units_below[branch].items())))
            for branch in sorted(units_below, key=lambda b: (b not in roots, b))]
    print("\nFlip-flops below each clock branch, by unit\n")
    print(table(["branch", "flops by unit"], rows))
    nested = sorted(b for b in tree if b not in roots and parent.get(b) not in roots)
    if nested:
        rows = []
        for branch in nested:
            registers = [name for name in sinks[branch] if cells[instances[name][0]]["kind"] == "register"]
            rows.append((branch, parent[branch], len(tree[branch]) - 1, len(registers),
                         milliwatts(sum(power[name][1] for name in registers))))
        print("\nGates below the root gates, each counted in its root gate's branch above\n")
        print(table(["gate", "fed from", "buffers", "flops", "flop mW"], rows))
    if strays:
        print(f"\n{len(strays)} clock net loads are neither a tree cell nor a clock pin, "
              f"for example {strays[0][0]}/{strays[0][1]}.")
    clocked = {name for members in sinks.values() for name in members}
    untraced = [name for name in flops if name not in clocked]
    if untraced:
        raise InputError(f"{len(untraced)} flops are on no traced clock, for example {untraced[0]}")


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError) as error:
        sys.exit(f"power_groups: FAIL, {error}")
