#!/usr/bin/env python3
"""Utilization of a core's final layout, within the outline of its floorplan."""

import argparse
import json
import sys
from pathlib import Path

from check_floorplan import PLACED_UTILIZATION_MAX, read_def, read_lef

PHYSICAL_ONLY = ("sg13g2_fill", "sg13g2_decap")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    try:
        masters = read_lef(args.lef)
        design = read_def(args.def_path)
        plan = json.loads(Path(args.floorplan).read_text())
    except (OSError, ValueError, AttributeError) as error:
        print(f"final_utilization: FAIL, cannot read the inputs: {error}")
        return 2

    failures = []
    x0, y0, x1, y1 = design["die"]
    if [round(x1 - x0, 2), round(y1 - y0, 2)] != [round(v, 2) for v in plan["die_um"]]:
        failures.append(f"die {x1 - x0:.2f} x {y1 - y0:.2f} um differs from the floorplan's {plan['die_um']}")

    # Cells and macros over the core, as the floorplan counts them; fill is left out.
    # The spare cells (named spare_) are counted apart as well.
    cells = macros = spares = 0.0
    spare_count = 0
    unknown = [master for master, *_ in design["components"].values() if master not in masters]
    if unknown:
        failures.append(f"{len(unknown)} instances without a LEF view, such as {unknown[0]}")
    for name, (master, *_) in design["components"].items():
        if master not in masters or master.startswith(PHYSICAL_ONLY):
            continue
        width, height, kind = masters[master][:3]
        if kind == "BLOCK":
            macros += width * height
        else:
            cells += width * height
            if name.startswith("spare_"):
                spares += width * height
                spare_count += 1
    cx0, cy0, cx1, cy1 = plan["core_um"]
    core = (cx1 - cx0) * (cy1 - cy0)
    utilization = (cells + macros) / core
    start = (plan["cell_area_um2"] + plan["macro_area_um2"]) / core
    print(f"final_utilization: cells {cells:.0f} um2, macros {macros:.0f} um2, core {core:.0f} um2")
    print(f"final_utilization: {100 * utilization:.1f}% at the final layout, {100 * start:.1f}% at the floorplan")
    print(f"final_utilization: spares {spare_count} cells, {spares:.0f} um2 ({100 * spares / cells:.1f}% of the cell area); "
          f"{100 * (cells - spares + macros) / core:.1f}% without them")
    if utilization > PLACED_UTILIZATION_MAX:
        failures.append(f"{100 * utilization:.1f}% is over {100 * PLACED_UTILIZATION_MAX:.0f}%")

    for failure in failures:
        print(f"final_utilization: FAIL {failure}")
    if failures:
        return 1
    print("final_utilization: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
