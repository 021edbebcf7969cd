#!/usr/bin/env python3
"""Gate antennas of the final GDS under a stricter copy of the kit's antenna deck."""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

KIT_DECK = Path("ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")

# The kit's deck counts a gate as protected when any diffusion joins its net
# on any layer, so a gate that meets its driver only on Metal4 passes however
# much Metal2 it collects first. The copy drops that flag and instead zeroes
# a layer's share only where diffusion already joins the net at that layer.
# Each edit must match exactly once, or the kit's deck has changed under us.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
    (r"(?m)^ *script_dir = .*$", None),
    (r"(?m)^ar_all_layers\.forget$", None),
]

# Gates at half a limit or more are listed too, without failing, so that the
# report gives the margin of a clean layout.
NEAR = "Near"
NEAR_OUTPUT = (f"ar_all_layers.selected_if(\"value('sum_m1_tm2') >= 100.0 || value('sum_v1_tv2') >= 10.0\")"
               f".output('{NEAR}', 'Gate shapes at half a limit or more, listed only')\n\\g<0>")

# The cumulative ratio that each rule's marker is judged by
RATIO_KEYS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}

PIN_DATATYPE = 2


class ReportError(Exception):
    pass


def build_deck(pdk_root, out, name):
    source = Path(pdk_root) / KIT_DECK
    text = source.read_text()
    # The kit's own rules keep only the last two edits: the script folder and the listing of near gates.
    edits = EDITS if name == "antenna_strict" else EDITS[3:]
    for pattern, replacement in edits:
        if replacement is None:
            replacement = f"script_dir = '{source.parent}'" if "script_dir" in pattern else NEAR_OUTPUT
        text, count = re.subn(pattern, lambda match, r=replacement: match.expand(r), text)
        if count != 1:
            raise ReportError(f"the kit's deck {source} has {count} matches of {pattern!r}, expected 1")
    deck = out / f"{name}.drc"
    deck.write_text(text)
    return deck


def read_report(path):
    """[(rule, limit, ratio, metal, via, (x, y))] of every item in a .lyrdb."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(f"cannot read {path}: {error}") from error
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise ReportError(f"{path} is not a finished report database")

    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name", "").strip("'")
        found = re.search(r"(\d+(?:\.\d+)?)\.?\s*$", category.findtext("description", ""))
        limits[name] = float(found.group(1)) if found and name != NEAR else None

    items = []
    for item in root.find("items").findall("item"):
        rule = item.findtext("category", "").strip("'")
        if rule not in limits:
            raise ReportError(f"{path}: a marker of the unknown rule {rule!r}")
        values = {}
        point = None
        for value in item.iter("value"):
            text = value.text or ""
            keyed = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if keyed:
                values[keyed.group(1)] = float(keyed.group(2))
            elif text.startswith(("polygon:", "box:")):
                points = [tuple(map(float, pair.split(",")))
                          for pair in re.findall(r"-?[\d.]+,-?[\d.]+", text)]
                point = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        layer = rule.split("_", 1)[-1]
        ratio = None
        if layer in RATIO_KEYS:
            if RATIO_KEYS[layer] not in values:
                raise ReportError(f"{path}: a {rule} marker without {RATIO_KEYS[layer]}")
            ratio = values[RATIO_KEYS[layer]]
        elif rule == NEAR and not {"sum_m1_tm2", "sum_v1_tv2"} <= values.keys():
            raise ReportError(f"{path}: a {NEAR} item without its cumulative ratios")
        items.append((rule, limits[rule], ratio, values.get("sum_m1_tm2"), values.get("sum_v1_tv2"), point))
    return items


def read_cells(def_path, lef_paths):
    """[(x0, y0, x1, y1, instance)] of the DEF's components, for naming a marker's gate."""
    sizes = {}
    for path in lef_paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)",
                                              Path(path).read_text(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    text = Path(def_path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        left, bottom = int(x) / scale, int(y) / scale
        cells.append((left, bottom, left + width, bottom + height, name))
    return cells


def name_of(cells, point):
    if point is None:
        return "-"
    for left, bottom, right, top, name in cells:
        if left <= point[0] <= right and bottom <= point[1] <= top:
            return name
    return "-"


def judge(items, cells, report, max_ratio=None):
    """Write the list of markers and near misses, and return the failures."""
    failures = []
    lines = [f"{'rule':<18} {'limit':>8} {'ratio':>9} {'metal':>9} {'via':>7}  {'x um':>9} {'y um':>9}  instance"]
    for rule, limit, ratio, metal, via, point in sorted(items, key=lambda i: (i[0] == NEAR, -(i[2] or i[3] or 0))):
        x, y = point if point else (float("nan"), float("nan"))
        shown = [f"{number:.1f}" if number is not None else "-" for number in (ratio, metal, via)]
        lines.append(f"{rule:<18} {limit if limit is not None else '-':>8} {shown[0]:>9} {shown[1]:>9} {shown[2]:>7}"
                     f"  {x:9.2f} {y:9.2f}  {name_of(cells, point)}")
        # The deck marks only ratios at or over the limit, so every marker fails.
        if rule != NEAR:
            failures.append(f"{rule} ratio {shown[0]} against {limit} at ({x:.2f}, {y:.2f})")
    markers = len(failures)
    metal_ratios = [(i[3], i[5]) for i in items if i[3] is not None] + \
                   [(i[2], i[5]) for i in items if i[0].startswith("Ant.b")]
    metal, point = max(metal_ratios, key=lambda pair: pair[0], default=(0.0, None))
    via = max([i[4] for i in items if i[4] is not None] + [i[2] for i in items if i[0].startswith("Ant.d")], default=0.0)

    # The deck's limit leaves no room for chip wire at a pin or a small change
    # of route, so the project's own ceiling below it is held here too.
    against = f" against {max_ratio:g}" if max_ratio is not None else ""
    if max_ratio is not None and metal > max_ratio:
        x, y = point if point else (float("nan"), float("nan"))
        failures.append(f"highest metal ratio {metal:.1f} over {max_ratio:g} at ({x:.2f}, {y:.2f}) {name_of(cells, point)}")
    lines.append(f"{markers} markers, {len(items) - markers} gate shapes at half a limit or more, "
                 f"highest metal ratio {metal:.1f}{against}, highest via ratio {via:.1f}")
    report.write_text("\n".join(lines) + "\n")
    print(f"check_antenna: {lines[-1]}")
    return failures


def run_deck(args, out, name):
    deck = build_deck(os.environ.get("PDK_ROOT", "/opt/pdk"), out, name)
    gds = Path(args.gds).resolve()
    report = out / f"{name}.lyrdb"
    report.unlink(missing_ok=True)

    # The deck reads the drawing datatype alone. The flow draws each port's
    # pin shape on the pin datatype over its wire, so none of its area is lost
    # as long as drawn metal covers it.
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(args.top)
    if top is None:
        raise ReportError(f"no cell {args.top} in {gds}")
    pins = 0
    for index in list(layout.layer_indices()):
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE or top.shapes(index).is_empty():
            continue
        drawn = layout.find_layer(info.layer, 0)
        for shape in top.shapes(index).each():
            pins += 1
            box = shape.bbox()
            cover = db.Region(top.begin_shapes_rec_overlapping(drawn, box)) if drawn is not None else db.Region()
            if not (db.Region(box) - cover).is_empty():
                raise ReportError(f"pin shape on layer {info.layer}/{PIN_DATATYPE} at {box} is not all on drawn metal")
    if not pins:
        raise ReportError(f"no pin shape on datatype {PIN_DATATYPE} in {args.top}, so the pin layers have moved")
    print(f"check_antenna: {pins} pin shapes lie on drawn metal")
    del layout

    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}", "-rd", f"log={out / f'{name}.log'}"]
    start = time.monotonic()
    with open(out / f"{name}.out", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired as error:
            raise ReportError(f"the deck ran past {args.timeout} s") from error
    print(f"check_antenna: the deck took {time.monotonic() - start:.0f} s on {args.threads} threads")
    if result.returncode:
        raise ReportError(f"klayout ended with {result.returncode}, see {out / f'{name}.out'}")
    return report


def self_test(folder, max_ratio):
    """Each bad_*.lyrdb must fail and each good_*.lyrdb must pass."""
    cases = sorted(Path(folder).glob("*.lyrdb"))
    wrong = []
    for case in cases:
        try:
            failures = judge(read_report(case), [], Path(os.devnull), max_ratio)
            outcome = failures[0] if failures else None
        except ReportError as error:
            failures, outcome = [str(error)], str(error)
        expected = case.name.startswith("bad_")
        if bool(failures) != expected:
            wrong.append(case.name)
        print(f"check_antenna: {case.name} {'fails' if failures else 'passes'}" + (f" ({outcome})" if outcome else ""))
    kinds = {case.name.split("_")[0] for case in cases}
    if wrong or kinds != {"bad", "good"}:
        print(f"check_antenna: self-test FAIL {wrong or 'no good and bad cases in ' + str(folder)}")
        return 1
    print("check_antenna: self-test PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--top", default="acq_core")
    parser.add_argument("--out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=4 * 3600)
    parser.add_argument("--report", help="judge this report instead of running the deck")
    parser.add_argument("--def", dest="def_path", help="final DEF, to name the instance under each marker")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--self-test", metavar="FOLDER")
    parser.add_argument("--kit", action="store_true", help="the kit's own rules, with the near gates listed")
    parser.add_argument("--max-ratio", type=float, help="highest cumulative metal ratio allowed on any gate")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.self_test, args.max_ratio)
    if not args.out or not (args.report or args.gds):
        parser.error("give --out and either --gds or --report")

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    name = "antenna_kit" if args.kit else "antenna_strict"
    try:
        if args.report:
            report = Path(args.report)
        elif not Path(args.gds).exists():
            raise ReportError(f"no GDS at {args.gds}")
        else:
            report = run_deck(args, out, name)
        markers = read_report(report)
        cells = read_cells(args.def_path, args.lef) if args.def_path else []
    except ReportError as error:
        print(f"check_antenna: FAIL, {error}")
        return 1

    failures = judge(markers, cells, out / f"{name}.rpt", args.max_ratio)
    for failure in failures:
        print(f"check_antenna: FAIL {failure}")
    if failures:
        print(f"check_antenna: {len(failures)} failures, listed in {out / f'{name}.rpt'}")
        return 1
    print(f"check_antenna: PASS, no marker in {report}" + (f" and no gate over {args.max_ratio:g}" if args.max_ratio is not None else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
