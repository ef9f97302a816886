#!/usr/bin/env python3
"""Map of a level's spare islands: DEF and LEFs in, SVG out."""

import argparse
import re
import sys
from collections import defaultdict


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = []
    in_components = False
    pending = ""
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = [n / units for n in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                pending += line
                if ";" in line:
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                     pending, re.S)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
                    pending = ""
    if die is None:
        sys.exit(f"spare_map: no DIEAREA in {path}")
    return die, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("svg")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components = read_def(args.def_file)
    scale = args.scale
    x0, y0, x1, y1 = die
    width = (x1 - x0) * scale
    height = (y1 - y0) * scale

    def box(x, y, w, h):
        return (x - x0) * scale, (y1 - y - h) * scale, w * scale, h * scale

    islands = defaultdict(list)
    blocks = []
    logic = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"spare_map: no LEF size for {master} ({name})")
        w, h = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            w, h = h, w
        match = re.match(r"spare_(i\d+)_", name)
        if match:
            islands[match.group(1)].append((x, y, w, h))
        elif master.startswith(("fake", "btl_")):
            blocks.append((name, x, y, w, h))
        elif not master.startswith(("FILLER", "DECAP", "TAPCELL")):
            logic.append((x + w / 2, y + h / 2))
    if not islands:
        sys.exit(f"spare_map: no spare cells in {args.def_file}")

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">',
           f'<rect x="0" y="0" width="{width:.1f}" height="{height:.1f}" fill="white" stroke="black"/>']
    for name, x, y, w, h in blocks:
        bx, by, bw, bh = box(x, y, w, h)
        out.append(f'<rect x="{bx:.1f}" y="{by:.1f}" width="{bw:.1f}" height="{bh:.1f}" fill="#c8c8c8" stroke="#808080"/>')

    # Logic as a density map on a 2 um grid
    cell = 2.0
    counts = defaultdict(int)
    for x, y in logic:
        counts[(int((x - x0) / cell), int((y - y0) / cell))] += 1
    peak = max(counts.values()) if counts else 1
    for (i, j), count in counts.items():
        shade = int(235 - 135 * min(1.0, count / peak))
        bx, by, bw, bh = box(x0 + i * cell, y0 + j * cell, cell, cell)
        out.append(f'<rect x="{bx:.1f}" y="{by:.1f}" width="{bw:.1f}" height="{bh:.1f}" fill="rgb({shade},{shade},255)"/>')

    # Islands, drawn at least 4 um across so that they show at this scale
    for island, cells in sorted(islands.items()):
        left = min(x for x, _, _, _ in cells)
        bottom = min(y for _, y, _, _ in cells)
        right = max(x + w for x, _, w, _ in cells)
        top = max(y + h for _, y, _, h in cells)
        centre_x = (left + right) / 2
        centre_y = (bottom + top) / 2
        half = max(2.0, (right - left) / 2, (top - bottom) / 2)
        bx, by, bw, bh = box(centre_x - half, centre_y - half, 2 * half, 2 * half)
        out.append(f'<rect x="{bx:.1f}" y="{by:.1f}" width="{bw:.1f}" height="{bh:.1f}" fill="red" stroke="darkred"/>')
        out.append(f'<text x="{bx + bw + 2:.1f}" y="{by + bh:.1f}" font-size="{max(10.0, 3 * scale):.0f}" fill="darkred">{island}</text>')
    out.append("</svg>")
    with open(args.svg, "w") as svg:
        svg.write("\n".join(out) + "\n")
    print(f"spare_map: {len(islands)} islands, {sum(len(c) for c in islands.values())} spare cells, "
          f"{len(logic)} logic cells, {len(blocks)} macros and blocks")


if __name__ == "__main__":
    main()
