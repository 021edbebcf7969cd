#!/usr/bin/env python3
"""Moves the port arcs of a hand-off model to our own timing of each port: outputs for the check of its corner,
inputs for both checks."""

import argparse
import re
import sys
from pathlib import Path

from check_handoff import LOAD_PF, MODEL_CHECK, arc_values, liberty_pins, parse_sdc

ARC_TYPES = {"rising_edge", "falling_edge"}
ARC_TABLES = {"cell_rise", "cell_fall"}
CHECK_TYPES = {"setup": {"setup_rising"}, "hold": {"hold_rising"}}
CHECK_TABLES = {"rise_constraint", "fall_constraint"}


def number(value):
    text = f"{value:.5f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def shifts_of(lib, log, sdc, corner):
    """Shifts in ns of each port's arcs, so that the model reads our own slack: an output's one clock-to-output
    table for the corner's check, an input's setup and hold tables each for its own check."""
    check = MODEL_CHECK[corner]
    arrival = {clock: float(value) for clock, value in re.findall(r"^handoff lib \w+: (\w+) mean arrival ([\d.]+) ns", log, re.M)}
    own = {(name, kind): float(value) for name, kind, value in
           re.findall(rf"^own {corner}: (\S+) (setup|hold) slack (\S+)$", log, re.M)}
    if not arrival or not own:
        raise ValueError(f"no mean arrivals or own slacks of {corner} in the log")
    _, templates, _, pins = liberty_pins(lib)
    point = {"input_net_transition": 0.0, "total_output_net_capacitance": LOAD_PF}
    early = sdc["derate"].get("-early", 1.0)
    late = sdc["derate"].get("-late", 1.0)
    check_point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
    shifts = {}
    for name, pin in sorted(pins.items()):
        direction = pin[2].get("direction")
        related = sdc["port_clock"].get(name)
        if direction == "input":
            # An input has a table for each check, so both are moved by their
            # own differences. An input without such arcs (the asynchronous
            # reset, the clocks) stays.
            if related is None or (name, "max") not in sdc["delays"]:
                continue
            period, setup_uncertainty, hold_uncertainty = sdc["clocks"][related]
            low, high = sdc["delays"][(name, "min")], sdc["delays"][(name, "max")]
            for kind in ("setup", "hold"):
                arcs = arc_values(pin, templates, related, CHECK_TYPES[kind], CHECK_TABLES, check_point)
                if not arcs or (name, kind) not in own:
                    continue
                if kind == "setup":
                    model = period - setup_uncertainty - max(arcs) - (arrival[related] + high)
                else:
                    model = (arrival[related] + low) - (max(arcs) + hold_uncertainty)
                shifts.setdefault(name, []).append((related, model - own[(name, kind)], CHECK_TYPES[kind], CHECK_TABLES, kind))
            continue
        if direction != "output":
            continue
        if related is None:
            raise ValueError(f"{name}: no clock in the constraints")
        if (name, check) not in own:
            raise ValueError(f"{name}: no own {check} slack in the log")
        period, setup_uncertainty, hold_uncertainty = sdc["clocks"][related]
        low, high = sdc["delays"][(name, "min")], sdc["delays"][(name, "max")]
        arcs = arc_values(pin, templates, related, ARC_TYPES, ARC_TABLES, point)
        if not arcs:
            raise ValueError(f"{name}: no clock-to-output arc from {related}")

        # Our own timing launches from a late-derated clock and counts the
        # budget from a reference register whose clock is derated too, while
        # the model's one clock-to-output table is a plain delay counted from
        # the mean arrival. We move each output's arcs by its own difference for
        # the check that the chip uses this corner for, over the chip's derate.
        if check == "setup":
            model = period + arrival[related] - high - setup_uncertainty - late * max(arcs)
            shifts[name] = [(related, (model - own[(name, check)]) / late, ARC_TYPES, ARC_TABLES, check)]
        else:
            model = early * min(arcs) - (arrival[related] - low + hold_uncertainty)
            shifts[name] = [(related, -(model - own[(name, check)]) / early, ARC_TYPES, ARC_TABLES, check)]
    return check, shifts


def shifted(text, shifts):
    """The Liberty text with each port's arc tables moved by their shifts."""
    lines = text.split("\n")
    result = []
    pin = None
    pin_depth = 0
    timing = None
    depth = 0
    moved = set()
    for line in lines:
        opening = re.match(r'\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', line)
        if opening and pin is None:
            pin = opening.group(1)
            pin_depth = depth
        if pin in shifts and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            timing = []
            timing_depth = depth
        depth += line.count("{") - line.count("}")
        if timing is None:
            result.append(line)
        else:
            timing.append(line)
            if depth == timing_depth:
                for related, shift, types, tables, _ in shifts[pin]:
                    timing = move_timing(timing, related, shift, types, tables, pin, moved)
                result.extend(timing)
                timing = None
        if pin is not None and depth == pin_depth:
            pin = None
    missing = set(shifts) - moved
    if missing:
        raise ValueError(f"no arc table moved on {sorted(missing)[:5]}")
    return "\n".join(result)


def move_timing(lines, related, shift, types, tables, pin, moved):
    body = "\n".join(lines)
    attributes = dict(re.findall(r'^\s*(related_pin|timing_type)\s*:\s*"?([^";]+)"?\s*;', body, re.M))
    if attributes.get("related_pin") != related or attributes.get("timing_type") not in types:
        return lines
    result = []
    table = False
    values = False
    for line in lines:
        if re.match(rf"\s*({'|'.join(tables)})\s*\(", line):
            table = True
        if table and re.match(r"\s*values\s*\(", line):
            values = True
        if values:
            line = re.sub(r'"([^"]*)"', lambda match: '"' + ",".join(number(float(v) + shift) for v in match.group(1).split(",")) + '"',
                          line)
            moved.add(pin)
            if ");" in line:
                values = False
        if table and line.strip() == "}":
            table = False
        result.append(line)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True, choices=sorted(MODEL_CHECK))
    parser.add_argument("--lib", required=True, help="model as the timer wrote it")
    parser.add_argument("--log", required=True, help="log of the model's session, with the own slack of every port")
    parser.add_argument("--sdc", required=True, help="hand-off constraints of the functional mode")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.lib).read_text()
    check, shifts = shifts_of(args.lib, Path(args.log).read_text(), parse_sdc(args.sdc), args.corner)
    for name, entries in shifts.items():
        for _, shift, _, _, kind in entries:
            print(f"shift {args.corner}: {name} {kind} {shift:+.4f} ns")
    note = (f"/* Clock-to-output arcs are moved to the block's own {check} timing of each output at this corner, so "
            f"this model is for {check} checks. Input setup and hold arcs are moved to the block's own timing of each. */")
    text = re.sub(r"^(library\s*\([^)]*\)\s*\{)$", lambda match: f"{match.group(1)}\n  {note}", shifted(text, shifts), count=1, flags=re.M)
    Path(args.out).write_text(text)

    for kind, types, timing in (("outputs", ARC_TYPES, check), ("inputs", CHECK_TYPES["setup"], "setup"),
                                ("inputs", CHECK_TYPES["hold"], "hold")):
        moves = {name: entry[1] for name, entries in shifts.items() for entry in entries if entry[2] == types}
        if not moves:
            raise ValueError(f"no {kind} moved for {timing}")
        values = sorted(moves.values())
        largest = max(moves, key=lambda name: abs(moves[name]))
        print(f"handoff lib {args.corner}: {len(moves)} {kind} moved to our own {timing} timing, by {values[0]:+.3f} to "
              f"{values[-1]:+.3f} ns (largest at {largest})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"shift_port_arcs: FAIL, cannot run: {error}")
        sys.exit(1)
