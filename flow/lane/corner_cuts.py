#!/usr/bin/env python3
"""Count the routed nets across cut lines at the top of the pointer column, by layer.

usage: corner_cuts.py ROUTED_DEF
"""

import os
import re
import sys
from collections import defaultdict


def pointer_corner(text, units):
    """Top right corner of the upper pointer memory, which faces east."""
    lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", "fakeram7_64x256.lef")
    with open(lef) as view:
        width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", view.read()).groups())
    match = re.search(r"-\s+\S*u_node_ram_5\.u_macro\s+\S+\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)", text)
    if not match:
        sys.exit("no placed u_node_ram_5 in the DEF")
    return int(match.group(1)) / units + width, int(match.group(2)) / units + height


def die_box(text, units):
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    return tuple(int(value) / units for value in match.groups())


def segments(text):
    """Each straight piece of routed wire as (net, layer, x0, y0, x1, y1) in database units."""
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    net = None
    point = r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)"
    for line in nets.splitlines():
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            net = start.group(1)
        for layer, body in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+((?:\([^)]*\)\s*)+)", line):
            points = re.findall(point, body)
            x, y = int(points[0][0]), int(points[0][1])
            for next_x, next_y in points[1:]:
                x1 = x if next_x == "*" else int(next_x)
                y1 = y if next_y == "*" else int(next_y)
                yield net, layer, x, y, x1, y1
                x, y = x1, y1


def main():
    with open(sys.argv[1]) as layout:
        text = layout.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corner_x, corner_y = pointer_corner(text, units)
    _, _, die_x, die_y = die_box(text, units)

    # Horizontal cuts just below the corner cross the strip's vertical wires, vertical cuts just west of it
    # the band's horizontal wires.
    cuts = [
        ("strip, 10 um below the corner's east side", "h", corner_y - 2, corner_x, corner_x + 10),
        ("strip, whole width", "h", corner_y - 2, corner_x, die_x),
        ("band, 10 um beside the corner's north side", "v", corner_x - 0.5, corner_y, corner_y + 10),
        ("band, whole height", "v", corner_x - 0.5, corner_y, die_y),
    ]
    crossing = {cut[0]: defaultdict(set) for cut in cuts}
    count = 0
    for net, layer, x0, y0, x1, y1 in segments(text):
        count += 1
        for name, kind, at, low, high in cuts:
            at, low, high = at * units, low * units, high * units
            if kind == "h" and x0 == x1 and min(y0, y1) < at < max(y0, y1) and low <= x0 <= high:
                crossing[name][layer].add(net)
            if kind == "v" and y0 == y1 and min(x0, x1) < at < max(x0, x1) and low <= y0 <= high:
                crossing[name][layer].add(net)
    if not count:
        sys.exit(f"{sys.argv[1]}: no routed wire")
    print(f"corner at {corner_x:.3f} {corner_y:.3f} um")
    for name, *_ in cuts:
        layers = crossing[name]
        print(f"nets across the {name}: " + ", ".join(f"{layer} {len(layers[layer])}" for layer in sorted(layers)))


if __name__ == "__main__":
    main()
