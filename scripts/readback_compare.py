#!/usr/bin/env python3
"""Boundary timing of the chip-side read-back against the block's own timing of the same ports."""

import argparse
import re
import sys
from pathlib import Path

# A model figure may differ from the block's by this share of the clock
# period, which the port budgets are shares of.
SHARE = 0.03


def read_lines(path, pattern):
    found = re.findall(pattern, Path(path).read_text(), re.M)
    if not found:
        raise ValueError(f"{path}: no lines of the expected form")
    return found


def budgets(sdc_path):
    text = Path(sdc_path).read_text().replace("\\\n", " ")
    clocks = {}
    ports = {}
    for line in text.splitlines():
        if line.startswith("create_clock"):
            clocks[re.search(r"-name (\S+)", line).group(1)] = {"period": float(re.search(r"-period (\S+)", line).group(1))}
        elif line.startswith("set_clock_uncertainty"):
            value, clock = re.search(r"([\d.]+) (\S+)\s*$", line).groups()
            clocks[clock]["setup" if "-setup" in line else "hold"] = float(value)
        elif line.startswith(("set_input_delay", "set_output_delay")):
            port = re.search(r"\[get_ports \{(\S+)\}\]\s*$", line).group(1)
            entry = ports.setdefault(port, {})
            entry["clock"] = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line).group(1)
            entry["max" if " -max" in line else "min"] = float(line.split()[1])
    return clocks, ports


def signoff_slacks(folder, corner):
    """Worst sign-off slack of each port that sign-off lists as a start or end point."""
    found = {}
    for table in Path(folder).glob(f"timing/func/{corner}_*/sta.tsv"):
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack" or len(fields) < 7:
                continue
            check = "setup" if fields[1] == "max" else "hold"
            value = float(fields[4])
            for point in (fields[5], fields[6]):
                key = (check, point)
                if key not in found or value < found[key]:
                    found[key] = value
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="read-back folder with chip_CORNER.log and block_CORNER.log")
    parser.add_argument("--sdc", required=True, help="hand-off constraints of the functional mode")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("--signoff", help="output folder of a sign-off run of the same layout")
    args = parser.parse_args()

    clocks, ports = budgets(args.sdc)
    faults = 0
    rows = []
    for corner in args.corners:
        chip = {}
        for check, port, arrival, required, drive in read_lines(
                Path(args.dir) / f"chip_{corner}.log",
                rf"^readback chip {corner} (setup|hold) (\S+) arrival (\S+) required (\S+) slack \S+ drive (\S+)$"):
            chip[(check, port)] = (float(arrival), float(required), float(drive))
        block_log = Path(args.dir) / f"block_{corner}.log"
        mean = {clock: float(value) for clock, value in read_lines(block_log, rf"^readback block {corner} mean (\S+) (\S+)$")}
        block = {(check, port): float(slack) for check, port, slack in
                 read_lines(block_log, rf"^readback block {corner} (setup|hold) (\S+) slack (\S+)$")}
        signoff = signoff_slacks(args.signoff, corner) if args.signoff else {}
        if args.signoff and not signoff:
            print(f"readback_compare: FAIL, no sign-off slacks for {corner} in {args.signoff}")
            return 1

        for port in args.ports:
            budget = ports[port]
            clock = clocks[budget["clock"]]
            arrival_mean = mean[budget["clock"]]
            for check in ("setup", "hold"):
                if (check, port) not in chip or (check, port) not in block:
                    print(f"readback_compare: FAIL, no {check} figure for {port} at {corner}")
                    faults += 1
                    continue
                arrival, required, drive = chip[(check, port)]
                output = port.startswith(("m_axis_tdata", "m_axis_tvalid", "m_axis_tlast", "apb_prdata", "apb_pready"))
                if not output and check == "setup":
                    model = required - (arrival_mean + budget["max"] + drive)
                elif not output:
                    model = (arrival_mean + budget["min"] + drive) - required
                elif check == "setup":
                    model = clock["period"] + arrival_mean - budget["max"] - clock["setup"] - arrival
                else:
                    model = arrival - (arrival_mean - budget["min"] + clock["hold"])
                difference = model - block[(check, port)]
                within = abs(difference) <= SHARE * clock["period"]
                faults += not within
                reference = signoff.get((check, port))
                rows.append((corner, check, port, reference, block[(check, port)], model, difference, clock["period"], within))

    print(f"{'corner':6} {'check':5} {'port':16} {'sign-off':>9} {'block':>9} {'model':>9} {'diff ps':>8} {'period':>7}")
    for corner, check, port, reference, block_slack, model, difference, period, within in rows:
        shown = f"{reference:9.3f}" if reference is not None else f"{'-':>9}"
        share = 100 * difference / period
        print(f"{corner:6} {check:5} {port:16} {shown} {block_slack:9.3f} {model:9.3f} {1000 * difference:8.0f} {share:7.1f}%"
              f"{'' if within else '  over'}")
    print(f"readback_compare: {'PASS' if not faults else 'FAIL'}, {len(rows)} figures, {faults} outside "
          f"{100 * SHARE:g}% of the clock period")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"readback_compare: FAIL, cannot run: {error}")
        sys.exit(1)
