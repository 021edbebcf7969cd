#!/usr/bin/env python3
"""Worst setup paths of a sign-off timing report, with their clock arrivals.

Reads a report of full paths (sign-off's timing/MODE/CORNER/setup.rpt) and
prints, for the N paths of least slack in a path group, the startpoint and
endpoint, the data arrival and required times, the launch clock's arrival at
the startpoint's clock pin, the capture clock's arrival at the endpoint's clock
pin, their difference (the skew the path sees) and the slack.
Usage: worst_paths.py REPORT [--group clk] [--count 5]
"""
import argparse
import re
import sys


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        group = re.search(r"Path Group: (\S+)", block)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if not group or not slack:
            raise SystemExit(f"worst_paths: a path without group or slack:\n{block[:400]}")
        start = re.search(r"Startpoint: (\S+)", block).group(1)
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        lines = block.splitlines()
        # The launch half ends at the data arrival time, the capture half at
        # the data required time; each clock pin line is the last one of its
        # clock path (a pin of the register, after the tree's cells).
        arrival = required = None
        launch = capture = None
        half = "launch"
        for line in lines:
            fields = line.split()
            if "data arrival time" in line and arrival is None:
                arrival = float(fields[0])
                half = "capture"
            elif "data required time" in line and required is None:
                required = float(fields[0])
            elif re.search(r"/(CLK|A_CLK)\s", line + " ") and len(fields) >= 3:
                time = float([f for f in fields if re.fullmatch(r"-?[0-9.]+", f)][-1])
                if half == "launch" and launch is None:
                    launch = time
                elif half == "capture" and capture is None:
                    capture = time
        yield dict(group=group.group(1), slack=float(slack.group(1)), start=start, end=end,
                   arrival=arrival, required=required, launch=launch, capture=capture)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--group", default="clk")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()
    found = sorted((p for p in paths(open(args.report).read()) if p["group"] == args.group),
                   key=lambda p: p["slack"])
    if not found:
        raise SystemExit(f"worst_paths: no path of group {args.group} in {args.report}")
    for p in found[:args.count]:
        launch = "-" if p["launch"] is None else f"{p['launch']:.3f}"
        capture = "-" if p["capture"] is None else f"{p['capture']:.3f}"
        print(f"{p['slack']:+.3f}  launch clock {launch}  capture clock {capture}  "
              f"arrival {p['arrival']:.3f}  required {p['required']:.3f}  {p['start']} -> {p['end']}")


if __name__ == "__main__":
    sys.exit(main())
