#!/usr/bin/env python3
"""Hold the layouts and the bench figures to the targets that sign-off does not measure.

usage: check_targets.py --lane-def DEF --tile-def DEF --lane-lef LEF --bench-report JSON
                        [--clock-report LEVEL=FILE ...] [--frozen-lane-def DEF] [--frozen-tile-def DEF]
                        [--unchanged-tile-def DEF] [--self-test]
"""

import argparse
import json
import os
import re
import sys

UTILIZATION_PCT = 50.0
MAX_CHANNEL_UM = 12.0
OUTLINE_RATIO = 5.0
OUTLINE_TOLERANCE = 0.01
MAX_SLVT_PCT = 25.0
GOALS = {"batch_cycles": 300, "step_cycles": 11, "hotleaf_cycles": 300}
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
CHANNELS = [("u_lane0", "u_lane1"), ("u_lane2", "u_lane3")]
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^(?:MACRO|SITE)\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sizes.setdefault(name, (float(size.group(1)), float(size.group(2))))
    return sizes


def read_def(path):
    with open(path) as layout:
        text = layout.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for item in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\))?",
                         item, re.S)
        if match:
            name, master, x, y = match.groups()
            components[name] = (master, int(x) / units if x else None, int(y) / units if y else None)
    rows = []
    for x, y, count_x, count_y, step_x, step_y in re.findall(
            r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        rows.append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units))
    return {"die": die, "components": components, "rows": rows}


def frozen_items(path):
    """Macros with their places and orientations, and the supply nets' wires and vias, from a DEF."""
    with open(path) as layout:
        text = layout.read()
    macros = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for item in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+(.*)", item, re.S)
        if not match or "_ASAP7_75t_" in match.group(2):
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        macros[match.group(1)] = (match.group(2),) + (place.groups() if place else ("UNPLACED",))
    grid = {}
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"{path} has no SPECIALNETS section")
    for item in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        routed = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s", match.group(2), maxsplit=1)
        shapes = re.split(r"\sNEW\s", routed[1]) if len(routed) > 1 else []
        # The net's own attributes (USE, pins) trail the last shape and are not part of the grid.
        grid[match.group(1)] = sorted(" ".join(re.split(r"\s\+\s+USE\s", shape)[0].split()) for shape in shapes)
    return {"macros": macros, "grid": grid}


def check_frozen(level, layout, base, misses):
    moved = [name for name, place in base["macros"].items() if layout["macros"].get(name) != place]
    added = [name for name in layout["macros"] if name not in base["macros"]]
    print(f"{level} macros: {len(base['macros'])} in the base, {len(moved)} moved, turned or removed, {len(added)} added")
    for name in moved:
        misses.append(f"frozen {level} macro {name}: {' '.join(base['macros'][name][1:])} in the base, "
                      f"{' '.join(layout['macros'].get(name, ('', 'none'))[1:])} now")
    for name in added:
        misses.append(f"frozen {level} macro {name} is not in the base")
    for net in sorted(set(base["grid"]) | set(layout["grid"])):
        before = base["grid"].get(net, [])
        after = layout["grid"].get(net, [])
        print(f"{level} supply net {net}: {len(before)} wires and vias in the base, {len(after)} now")
        if before != after:
            lost = len(set(before) - set(after))
            new = len(set(after) - set(before))
            misses.append(f"frozen {level} supply net {net}: {lost} wires or vias of the base changed or gone, {new} new")


def check_unchanged(level, text, base_text, misses):
    lines = text.splitlines()
    base_lines = base_text.splitlines()
    if lines == base_lines:
        print(f"{level} layout equals the base, {len(lines)} lines")
        return
    first = next((index for index, (line, base_line) in enumerate(zip(lines, base_lines)) if line != base_line),
                 min(len(lines), len(base_lines)))
    misses.append(f"unchanged {level} layout differs from the base from line {first + 1}")


def check_utilization(level, layout, sizes, site_height, misses):
    if layout["rows"]:
        left = min(x for x, _, _ in layout["rows"])
        right = max(x + width for x, _, width in layout["rows"])
        bottom = min(y for _, y, _ in layout["rows"])
        top = max(y for _, y, _ in layout["rows"]) + site_height
    else:
        left, bottom, right, top = layout["die"]
    core = (right - left) * (top - bottom)
    content = 0.0
    for name, (master, _, _) in layout["components"].items():
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            misses.append(f"{level}: no LEF size for {master} ({name})")
            continue
        content += sizes[master][0] * sizes[master][1]
    utilization = 100.0 * content / core
    tolerance = 100.0 * float(flow_setting("flow/lane/config.tcl", "utilization_tolerance"))
    print(f"{level} utilization {utilization:.1f}% (target {UTILIZATION_PCT:.0f} +/- {tolerance:.0f}%)")
    if abs(utilization - UTILIZATION_PCT) > tolerance:
        misses.append(f"{level} utilization {utilization:.1f}%, target {UTILIZATION_PCT:.0f} +/- {tolerance:.0f}%")


def flow_setting(path, name):
    with open(os.path.join(ROOT, path)) as config:
        match = re.search(rf"^\s*set\s+{name}\s+(\S+)", config.read(), re.M)
    if not match:
        raise SystemExit(f"{path} sets no {name}")
    return match.group(1)


def check_slvt(level, layout, misses):
    cells = [master for master, _, _ in layout["components"].values()
             if "_ASAP7_75t_" in master and not master.startswith(PHYSICAL_ONLY)]
    slvt = sum(1 for master in cells if master.endswith("_ASAP7_75t_SL"))
    share = 100.0 * slvt / max(len(cells), 1)
    print(f"{level} SLVT {slvt} of {len(cells)} cells, {share:.1f}% (at most {MAX_SLVT_PCT:.0f}%)")
    if share > MAX_SLVT_PCT:
        misses.append(f"{level} SLVT share {share:.1f}%, at most {MAX_SLVT_PCT:.0f}%")


def check_floorplan(layout, lane_size, misses):
    left, bottom, right, top = layout["die"]
    ratio = (right - left) / (top - bottom)
    print(f"tile outline {right - left:.2f} x {top - bottom:.2f} um, ratio {ratio:.3f} (target {OUTLINE_RATIO:.0f}:1)")
    if abs(ratio - OUTLINE_RATIO) > OUTLINE_RATIO * OUTLINE_TOLERANCE:
        misses.append(f"outline ratio {ratio:.3f}, target {OUTLINE_RATIO:.0f}:1")
    for west, east in CHANNELS:
        if west not in layout["components"] or east not in layout["components"]:
            misses.append(f"channel {west} to {east}: lane not in the tile DEF")
            continue
        start = layout["components"][west][1] + lane_size[0]
        width = layout["components"][east][1] - start
        print(f"channel {west} to {east} {width:.2f} um (at most {MAX_CHANNEL_UM:.0f} um)")
        if width < 0 or width > MAX_CHANNEL_UM:
            misses.append(f"channel {west} to {east} {width:.2f} um, at most {MAX_CHANNEL_UM:.0f} um")


def check_clock(level, path, misses):
    if not os.path.isfile(path):
        misses.append(f"{level} clock skew and insertion delay not measured ({path} is missing)")
        return
    with open(path) as report:
        text = report.read()
    insertion = re.search(r"insertion delay:? ([-\d.]+) to ([-\d.]+) ps, mean ([-\d.]+) ps", text)
    skew = re.findall(r"([-\d.]+)\s+setup skew", text)
    if not insertion or not skew:
        misses.append(f"{level} clock skew and insertion delay not measured (no figures in {path})")
        return
    # No document sets a limit on either, so the figures are only required to exist.
    print(f"{level} clock insertion {insertion.group(1)} to {insertion.group(2)} ps (mean {insertion.group(3)}), "
          f"setup skew {max(float(value) for value in skew):.1f} ps")


def bench_figures(path):
    with open(path) as source:
        report = json.load(source)
    figures = {name[len("bench_"):]: value for name, value in report.get("figures", {}).items()
               if name.startswith("bench_")}
    for check in report.get("checks", {}).values():
        for item in check.get("items", []):
            for name, value in re.findall(r"FIGURE (\w+) (\d+)", item.get("text", "")):
                figures.setdefault(name, float(value))
    return figures


def check_bench(figures, misses):
    for name, limit in GOALS.items():
        if name not in figures:
            misses.append(f"{name} not measured in the bench report")
            continue
        print(f"{name} {figures[name]:.0f} (at most {limit})")
        if figures[name] > limit:
            misses.append(f"{name} {figures[name]:.0f}, at most {limit}")


def run(args, lane, tile, sizes, figures, frozen=(), unchanged=()):
    misses = []
    for level, text, base_text in unchanged:
        check_unchanged(level, text, base_text, misses)
    for level, layout, base in frozen:
        check_frozen(level, layout, base, misses)
    site_height = sizes["asap7sc7p5t"][1]
    check_utilization("lane", lane, sizes, site_height, misses)
    check_slvt("lane", lane, misses)
    check_slvt("tile", tile, misses)
    check_floorplan(tile, sizes["btl_lane"], misses)
    for entry in args.clock_report:
        level, path = entry.split("=", 1)
        check_clock(level, path, misses)
    check_bench(figures, misses)
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--bench-report", required=True)
    parser.add_argument("--clock-report", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--frozen-lane-def", help="base lane DEF whose macros and supply wiring must be kept")
    parser.add_argument("--frozen-tile-def", help="base tile DEF whose macros and supply wiring must be kept")
    parser.add_argument("--unchanged-tile-def", help="base tile DEF that the tile DEF must equal")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    missing = [path for path in (args.lane_def, args.tile_def, args.lane_lef, args.bench_report,
                                 args.frozen_lane_def, args.frozen_tile_def, args.unchanged_tile_def)
               if path is not None and not os.path.isfile(path)]
    if missing:
        print(f"TARGETS FAIL: missing input {', '.join(missing)}")
        return 1
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = lef_sizes([os.path.join(lef_dir, name) for name in os.listdir(lef_dir) if name.endswith(".lef")]
                      + [args.lane_lef])
    lane = read_def(args.lane_def)
    tile = read_def(args.tile_def)
    figures = bench_figures(args.bench_report)
    frozen = []
    for level, path, base in (("lane", args.lane_def, args.frozen_lane_def), ("tile", args.tile_def, args.frozen_tile_def)):
        if base:
            frozen.append((level, frozen_items(path), frozen_items(base)))
    unchanged = []
    if args.unchanged_tile_def:
        with open(args.tile_def) as layout, open(args.unchanged_tile_def) as base:
            unchanged.append(("tile", layout.read(), base.read()))

    if args.self_test:
        # A lane moved 20 um east and bench figures one over their goals must all show as misses.
        master, x, y = tile["components"]["u_lane1"]
        tile["components"]["u_lane1"] = (master, x + 20.0, y)
        figures = {name: limit + 1 for name, limit in GOALS.items()}
        expected = ["channel u_lane0 to u_lane1"] + list(GOALS)
        # With a frozen base, a macro one site to the east and a supply wire gone must show too.
        for level, layout, base in frozen:
            name = sorted(base["macros"])[0]
            master, status, x, y, orient = layout["macros"][name]
            layout["macros"][name] = (master, status, str(int(x) + 54), y, orient)
            net = sorted(layout["grid"])[0]
            layout["grid"][net] = layout["grid"][net][1:]
            expected += [f"frozen {level} macro {name}", f"frozen {level} supply net {net}"]
        # An unchanged layout with one component line dropped must show as changed.
        for index, (level, text, base_text) in enumerate(unchanged):
            lines = text.splitlines(keepends=True)
            cut = next(number for number, line in enumerate(lines) if line.lstrip().startswith("- "))
            unchanged[index] = (level, "".join(lines[:cut] + lines[cut + 1:]), base_text)
            expected.append(f"unchanged {level} layout")
        misses = run(args, lane, tile, sizes, figures, frozen, unchanged)
        caught = [word for word in expected if any(miss.startswith(word) for miss in misses)]
        if len(caught) != len(expected):
            print(f"TARGETS SELF-TEST FAIL: missed {', '.join(sorted(set(expected) - set(caught)))}")
            return 1
        print(f"TARGETS SELF-TEST PASS: all {len(expected)} planted misses found")
        return 0

    misses = run(args, lane, tile, sizes, figures, frozen, unchanged)
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"TARGETS FAIL: {len(misses)} misses")
        return 1
    print("TARGETS PASS: every target met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
