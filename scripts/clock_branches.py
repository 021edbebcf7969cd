#!/usr/bin/env python3
"""Branch table of a core's clock tree from scripts/clock_branches.tcl output.

Usage: clock_branches.py [--detail] CORNER=FILE.tsv ...

Each file holds one corner's clock arrival of every sink, with its branch, its
nearest register-level clock gate and its cell and wire delay. For each
branch the table gives the number of sinks, the mean arrival's offset from
the mean of all clk registers, the spread inside the branch, and the share of
wire delay, at every corner. Branches are: the free clk registers (no gate
between them and the pin), each root gate's branch, the registers behind
register-level gates (by unit, or by gate with --detail), each SRAM clock
pin, and the registers on port paths. The last lines give each corner's
spread of all clk registers, the figure that sign-off calls clock skew, and
the latest port register's distance from the mean.
Exit status 1 on an unreadable or inconsistent file.
"""
import csv
import sys
from collections import OrderedDict, defaultdict

FIELDS = ["clock", "pin", "arrival", "cell_ns", "wire_ns", "levels", "branch", "gate", "port_register"]


def fail(message):
    print("clock_branches: FAIL " + message)
    sys.exit(1)


def read(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != FIELDS:
            fail(f"{path}: header {header} is not {FIELDS}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(FIELDS):
                fail(f"{path}:{number}: {len(row)} fields")
            entry = dict(zip(FIELDS, row))
            try:
                for key in ("arrival", "cell_ns", "wire_ns"):
                    entry[key] = float(entry[key])
                entry["levels"] = int(entry["levels"])
                entry["port_register"] = int(entry["port_register"])
            except ValueError:
                fail(f"{path}:{number}: unparsed number in {row}")
            rows.append(entry)
    if not rows:
        fail(f"{path}: no sinks")
    return rows


def unit(gate):
    """The unit of a register-level gate: its instance path less the gate's own name."""
    name = gate[:-len(".u_cell")] if gate.endswith(".u_cell") else gate
    cut = max(name.rfind("."), name.rfind("/"))
    return name[:cut] if cut > 0 else name


def groups(rows, detail):
    found = OrderedDict()
    for row in rows:
        if row["clock"] != "clk":
            continue
        if row["branch"] == "macro":
            keys = ["sram " + row["pin"].rsplit("/", 1)[0]]
        elif row["gate"] == "-":
            keys = [row["branch"] + " direct"]
        else:
            keys = [row["branch"] + " gated " + (row["gate"] if detail else unit(row["gate"]))]
        if row["branch"] != "macro":
            keys.append("all clk registers")
            if row["port_register"]:
                keys.append("port registers")
        for key in keys:
            found.setdefault(key, []).append(row)
    return found


def main(argv):
    detail = "--detail" in argv
    pairs = [a for a in argv if a != "--detail"]
    if not pairs or any("=" not in a for a in pairs):
        fail("give CORNER=FILE.tsv for each corner")
    corners = OrderedDict()
    for pair in pairs:
        corner, path = pair.split("=", 1)
        try:
            corners[corner] = read(path)
        except OSError as error:
            fail(str(error))
    names = [set(r["pin"] for r in rows) for rows in corners.values()]
    if any(n != names[0] for n in names):
        fail("the corners' files name different sinks")

    tables = {c: groups(rows, detail) for c, rows in corners.items()}
    first = next(iter(tables.values()))
    header = f"{'branch':46s} {'sinks':>5s}"
    for corner in corners:
        header += f" | {corner + ' offset':>11s} {'spread':>6s} {'wire':>5s}"
    print("Offsets and spreads in ps; offset is the branch mean less the mean of all clk registers;")
    print("wire is the wire share of the mean insertion delay.")
    print(header)
    means = {c: sum(r["arrival"] for r in t["all clk registers"]) / len(t["all clk registers"])
             for c, t in tables.items()}
    order = sorted(first, key=lambda k: (k.startswith("sram"), k in ("all clk registers", "port registers"), k))
    for key in order:
        line = f"{key:46s} {len(first[key]):5d}"
        for corner, table in tables.items():
            rows = table[key]
            arrivals = [r["arrival"] for r in rows]
            mean = sum(arrivals) / len(arrivals)
            cell = sum(r["cell_ns"] for r in rows)
            wire = sum(r["wire_ns"] for r in rows)
            share = wire / (cell + wire) if cell + wire > 0 else 0.0
            line += f" | {1000 * (mean - means[corner]):+11.1f} {1000 * (max(arrivals) - min(arrivals)):6.1f} {100 * share:4.0f}%"
        print(line)
    print()
    for corner, table in tables.items():
        registers = table["all clk registers"]
        early = min(registers, key=lambda r: r["arrival"])
        late = max(registers, key=lambda r: r["arrival"])
        ports = table.get("port registers", [])
        port_far = max(ports, key=lambda r: abs(r["arrival"] - means[corner])) if ports else None
        print(f"{corner}: clk registers spread {1000 * (late['arrival'] - early['arrival']):.1f} ps "
              f"(earliest {early['pin']} {early['arrival']:.4f} in {early['branch']}/{early['gate']}, "
              f"latest {late['pin']} {late['arrival']:.4f} in {late['branch']}/{late['gate']}), "
              f"mean {means[corner]:.4f} ns")
        if port_far:
            print(f"{corner}: port registers {len(ports)}, farthest from the mean "
                  f"{1000 * abs(port_far['arrival'] - means[corner]):.1f} ps ({port_far['pin']})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
