#!/usr/bin/env python3
"""Standard-cell power of the final netlist when stopped, against full load, from the workload run."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

# Full load, stopped and flushed, and stopped with a beat waiting on m_axis_tready
WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns"),
           "wait": ("wait_start_ns", "wait_end_ns")}


def run(command, log, env=None):
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env).returncode
    return status, Path(log).read_text()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sim", required=True, help="command that runs the workload on a netlist")
    parser.add_argument("--timer", required=True, help="command that runs scripts/window_power.tcl")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Whole workload: it must pass on the netlist and name its windows.
    status, text = run([args.sim, args.netlist, str(out / "run")], out / "run.log")
    if status:
        print(text.strip())
        sys.exit("idle_power: FAIL, the workload does not run on the netlist")
    log = (out / "run" / "workload.log").read_text()
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)", log, re.M))
    missing = [name for pair in WINDOWS.values() for name in pair if name not in figures]
    if missing:
        sys.exit(f"idle_power: FAIL, the workload prints no {', '.join(missing)}")

    # Standard-cell power over each window
    power = {}
    for window, (start, end) in WINDOWS.items():
        folder = out / window
        status, text = run([args.sim, args.netlist, str(folder), figures[start], figures[end]], out / f"{window}_sim.log")
        if status:
            print(text.strip())
            sys.exit(f"idle_power: FAIL, no activity for the {window} window")
        env = dict(os.environ, DEF=args.def_path, SPEF=args.spef, VCD=str(folder / "window.vcd"), WINDOW=window)
        tcl = Path(__file__).with_name("window_power.tcl")
        status, text = run(args.timer.split() + [str(tcl)], out / f"{window}_power.log", env)
        found = re.search(r"^window_power: \S+ standard cells ([\d.]+) mW", text, re.M)
        if status or not found:
            print(text[-2000:])
            sys.exit(f"idle_power: FAIL, no power for the {window} window")
        power[window] = float(found.group(1))
        (folder / "window.vcd").unlink()
        print(f"idle_power: {window} {float(figures[start]) / 1e3:.1f} to {float(figures[end]) / 1e3:.1f} us, "
              f"standard cells {power[window]:.3f} mW")

    failed = False
    for window in ("idle", "wait"):
        ratio = 100.0 * power[window] / power["load"]
        print(f"FIGURE {window}_power_pct {ratio:.2f}")
        verdict = "over" if ratio > args.limit_pct else "within"
        print(f"idle_power: {window} is {ratio:.1f}% of full load, {verdict} {args.limit_pct:g}%")
        failed |= ratio > args.limit_pct
    if failed:
        sys.exit("idle_power: FAIL")
    print("idle_power: PASS")


if __name__ == "__main__":
    main()
