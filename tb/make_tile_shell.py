#!/usr/bin/env python3
"""Write the lane-level bench's copy of the tile, with a monitor beside each lane.

usage: make_tile_shell.py [--check]   (from the repository root)

The copy is rtl/btl_tile.sv renamed to btl_tile_shell, with a btl_lane_monitor
after every btl_lane instance, connected to the same nets as the lane's ports.
--check compares the committed copy with a fresh one and exits 1 when they differ.
"""

import argparse
import re
import sys

TILE = "rtl/btl_tile.sv"
MONITOR = "tb/btl_lane_monitor.sv"
SHELL = "tb/btl_tile_shell.sv"

HEADER = ("// Bench copy of the tile with a boundary monitor beside every lane,\n"
          "// written by tb/make_tile_shell.py from rtl/btl_tile.sv. Do not edit.\n")


def monitor_ports(text):
    header = text[text.index("module btl_lane_monitor"):text.index(");")]
    return re.findall(r"input\s+logic\s+(?:\[[^\]]+\]\s+)?(\w+)", header)


def shell_of(tile, ports):
    body = tile[tile.index("module btl_tile"):]
    body = body.replace("module btl_tile\n", "module btl_tile_shell\n", 1)

    instance = re.compile(r"^  btl_lane (u_lane\d) \(\n(.*?)^  \);\n", re.M | re.S)
    pieces = []
    last = 0
    count = 0
    for match in instance.finditer(body):
        connections = dict(re.findall(r"^\s*\.(\w+)\s*\((.*)\),?$", match.group(2), re.M))
        missing = [port for port in ports if port not in connections]
        if missing:
            sys.exit(f"{TILE}: {match.group(1)} does not connect {', '.join(missing)}")
        width = max(len(port) for port in ports)
        lines = [f"    .{port.ljust(width)}({connections[port]})" for port in ports]
        monitor = (f"\n  btl_lane_monitor {match.group(1)}_monitor (\n"
                   + ",\n".join(lines) + "\n  );\n")
        pieces.append(body[last:match.end()])
        pieces.append(monitor)
        last = match.end()
        count += 1
    pieces.append(body[last:])
    if count != 4:
        sys.exit(f"{TILE}: found {count} lane instances, want 4")
    return HEADER + "".join(pieces)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    with open(TILE) as handle:
        tile = handle.read()
    with open(MONITOR) as handle:
        ports = monitor_ports(handle.read())
    shell = shell_of(tile, ports)

    if args.check:
        try:
            with open(SHELL) as handle:
                current = handle.read()
        except FileNotFoundError:
            current = ""
        if current != shell:
            print(f"{SHELL} is out of date with {TILE}: run tb/make_tile_shell.py")
            return 1
        print(f"{SHELL} matches {TILE}")
        return 0

    with open(SHELL, "w") as handle:
        handle.write(shell)
    return 0


if __name__ == "__main__":
    sys.exit(main())
