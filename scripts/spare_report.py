#!/usr/bin/env python3
"""Report a level's spare cell islands and hold them to their rules.

usage: spare_report.py FINAL_DEF [--placed DEF] [--report FILE] [--array PATTERN ...] [--used FILE] [--lef LEF ...]

Exits 1 and names each miss: an incomplete island, a spare input off its island's tie, a logic cell too
far from every complete island, too few spare cells, an array without islands of its own, or a spare
cell whose master, place, orientation or status differs from the placed DEF. The spares that an ECO
rewired (--used, one name a line) must have left their tie, and every other spare must still be on it.
"""

import argparse
import fnmatch
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Layout  # noqa: E402

KINDS = {
    "inv": "INVx4_ASAP7_75t_L",
    "buf": "BUFx4_ASAP7_75t_L",
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "and2": "AND2x2_ASAP7_75t_L",
    "or2": "OR2x2_ASAP7_75t_L",
    "aoi21": "AOI21x1_ASAP7_75t_L",
    "oai21": "OAI21x1_ASAP7_75t_L",
    "aoi22": "AOI22x1_ASAP7_75t_L",
    "oai22": "OAI22x1_ASAP7_75t_L",
    "ao22": "AO22x1_ASAP7_75t_L",
    "flop": "SDFHx1_ASAP7_75t_R",
    "tie": "TIELOx1_ASAP7_75t_R",
}
SPARE_NAME = re.compile(r"^spare_(i\d+)_(\w+)$")
HOLD_NAME = re.compile(r"^hold\d+$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
REACH_UM = 30.0
SHARE = 0.01


def read_lefs(extra):
    """Size, class and input pins of every master."""
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    paths = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir)) if name.endswith(".lef")]
    masters = {}
    for path in paths + list(extra):
        with open(path) as lef:
            text = lef.read()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            inputs = set(re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+INPUT", body))
            masters.setdefault(macro, ((float(size.group(1)), float(size.group(2))), kind.group(1), inputs))
    return masters


def centre(component, masters):
    master, x, y, _, _ = component
    width, height = masters[master][0]
    return x + width / 2, y + height / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout")
    parser.add_argument("--placed", help="DEF of the stage that placed the spares, which the layout must keep")
    parser.add_argument("--report")
    parser.add_argument("--array", action="append", default=[],
                        help="cells of a block that needs islands of its own (may be given for several blocks)")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--used", help="spares that an ECO rewired, one name a line")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    layout = Layout(args.layout)
    misses = []
    lines = []
    used = set()
    if args.used:
        with open(args.used) as names:
            used = {line.strip() for line in names if line.strip()}
        for name in sorted(used - set(layout.components)):
            misses.append(f"{name}, rewired by the ECO, is not in the layout")

    # Islands
    islands = {}
    for name, component in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in KINDS:
            misses.append(f"spare cell {name} has no island or kind in its name")
            continue
        islands.setdefault(match.group(1), {})[match.group(2)] = name
    complete = {}
    for island, cells in sorted(islands.items()):
        missing = sorted(set(KINDS) - set(cells))
        wrong = sorted(kind for kind, name in cells.items() if layout.components[name][0] != KINDS[kind])
        unplaced = sorted(name for name in cells.values() if layout.components[name][1] is None)
        if missing or wrong or unplaced:
            misses.append(f"island {island} is incomplete: missing {missing}, other masters {wrong}, "
                          f"unplaced {unplaced}")
            continue
        complete[island] = cells

        # Every input but the flop's clock, scan input and scan enable sits on the island's tie.
        # A spare that an ECO rewired must have left it.
        tie_net = layout.pin_nets.get((cells["tie"], "L"))
        for kind, name in sorted(cells.items()):
            pins = masters[KINDS[kind]][2] - ({"CLK", "SI", "SE"} if kind == "flop" else set())
            tied = [pin for pin in sorted(pins)
                    if tie_net is not None and layout.pin_nets.get((name, pin)) == tie_net]
            if name in used:
                if len(tied) == len(pins):
                    misses.append(f"{name}, rewired by the ECO, has every input on the tie of island {island}")
                continue
            for pin in sorted(pins):
                if pin not in tied:
                    misses.append(f"{name}/{pin} is not on the tie of island {island}")

    spare_points = []
    lines.append(f"Spare cells in {args.layout}")
    lines.append("")
    if used:
        lines.append(f"rewired by the ECO: {' '.join(sorted(used))}")
        lines.append("")
    lines.append(f"{'island':8}{'centre x (um)':>15}{'centre y (um)':>15}{'cells':>7}")
    for island, cells in sorted(complete.items()):
        points = [centre(layout.components[name], masters) for name in cells.values()]
        spare_points += [(island, name, point) for name, point in zip(cells.values(), points)]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        lines.append(f"{island:8}{x:15.2f}{y:15.2f}{len(cells):7d}")

    # Logic cells and their reach
    logic = {}
    for name, component in layout.components.items():
        master = component[0]
        if name.startswith("spare_") or HOLD_NAME.match(name) or master.startswith(PHYSICAL):
            continue
        if master not in masters:
            misses.append(f"no LEF for {master} ({name})")
            continue
        if masters[master][1] != "CORE" or component[1] is None:
            continue
        logic[name] = centre(component, masters)

    by_island = {}
    for island, name, point in spare_points:
        by_island.setdefault(island, []).append((name, point))
    boxes = {island: (min(p[0] for _, p in cells), min(p[1] for _, p in cells),
                      max(p[0] for _, p in cells), max(p[1] for _, p in cells))
             for island, cells in by_island.items()}

    def nearest(point):
        x, y = point
        gaps = {island: math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
                for island, box in boxes.items()}
        best = (math.inf, None)
        for island, gap in gaps.items():
            if gap > best[0]:
                continue
            for name, (cx, cy) in by_island[island]:
                distance = math.hypot(cx - x, cy - y)
                if distance < best[0]:
                    best = (distance, name)
        return best

    worst = (0.0, None, None)
    far = 0
    for name, point in logic.items():
        distance, spare = nearest(point)
        if distance > REACH_UM:
            far += 1
        if distance > worst[0]:
            worst = (distance, name, spare)
    lines.append("")
    lines.append(f"coverage: worst distance {worst[0]:.1f} um, from {worst[1]} to {worst[2]}; "
                 f"{far} of {len(logic)} logic cells beyond {REACH_UM:.0f} um")
    if far:
        misses.append(f"{far} logic cells lie over {REACH_UM:.0f} um from a complete island, such as {worst[1]} "
                      f"({worst[0]:.1f} um)")

    spare_count = sum(len(cells) for cells in complete.values())
    share = spare_count / len(logic) if logic else 0.0
    lines.append(f"count: {spare_count} spare cells in {len(complete)} islands for {len(logic)} logic cells "
                 f"({100 * share:.2f}%, at least {100 * SHARE:.0f}%)")
    if share < SHARE:
        misses.append(f"{spare_count} spare cells are under {100 * SHARE:.0f}% of {len(logic)} logic cells")

    # Each array's own islands: the one nearest its centroid within reach, and at least two within reach of
    # its cells
    for array in args.array:
        members = [point for name, point in logic.items() if fnmatch.fnmatchcase(name, array)]
        if not members:
            misses.append(f"no cell matches {array}")
            continue
        cx = sum(p[0] for p in members) / len(members)
        cy = sum(p[1] for p in members) / len(members)
        distance, spare = nearest((cx, cy))
        near = sorted({SPARE_NAME.match(nearest(point)[1]).group(1) for point in members
                       if nearest(point)[0] <= REACH_UM})
        lines.append(f"array {array}: {len(members)} cells, centroid ({cx:.1f}, {cy:.1f}) um, "
                     f"nearest spare {spare} at {distance:.1f} um; islands nearest to its cells: "
                     f"{' '.join(near)}")
        if distance > REACH_UM:
            misses.append(f"no island within {REACH_UM:.0f} um of the centroid of {array}")
        if len(near) < 2:
            misses.append(f"{array} has {len(near)} islands of its own, at least 2 are needed")

    # Placement against the stage that made the spares
    if args.placed:
        placed = Layout(args.placed)
        before = {name: c for name, c in placed.components.items() if name.startswith("spare_")}
        after = {name: c for name, c in layout.components.items() if name.startswith("spare_")}
        for name in sorted(set(before) - set(after)):
            misses.append(f"{name} was removed")
        for name in sorted(set(after) - set(before)):
            misses.append(f"{name} was added after {args.placed}")
        for name in sorted(set(before) & set(after)):
            old, new = before[name], after[name]
            if old[0] != new[0]:
                misses.append(f"{name} changed from {old[0]} to {new[0]}")
            if old[1:4] != new[1:4]:
                misses.append(f"{name} moved from ({old[1]}, {old[2]}) {old[3]} to ({new[1]}, {new[2]}) {new[3]}")
            if new[4] != "FIXED":
                misses.append(f"{name} is {new[4]}, not FIXED")
        lines.append(f"placement: {len(before)} spare cells in {args.placed}, {len(after)} here")

    lines.append("")
    lines += [f"MISS: {miss}" for miss in misses]
    lines.append(f"{args.layout}: {len(misses)} spare cell rules missed" if misses
                 else f"{args.layout}: spare cell rules met")
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    print(text, end="")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
