#!/usr/bin/env python3
"""Hold the placed lane to its floorplan and scan targets.

usage: check_floorplan.py PLACED_DEF [--config flow/lane/config.tcl] [--limits signoff/btl_lane.limits.toml]

Exits 1 and names each miss. Cell and macro sizes come from the ASAP7 LEFs under $FLOW_HOME.
"""

import argparse
import os
import re
import sys
import tomllib

# Partition utilization of the specification (Targets), in percent of the core
TARGET_UTILIZATION = 50.0

ORIENT_PINS_EAST = {"FN", "S"}  # the memories have their pins on the west edge of the LEF
ALLOWED_ORIENTS = {"N", "FN", "S", "FS"}
SUPPLY_NETS = {"VDD", "VSS"}
BUFFER_MASTER = re.compile(r"^BUFx\d+\w*_ASAP7_75t_\w+$")
INVERTER_MASTER = re.compile(r"^INVx\d+\w*_ASAP7_75t_\w+$")


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lefs():
    """Size and output pins of every master in the ASAP7 LEFs."""
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = {}
    outputs = {}
    for name in os.listdir(lef_dir):
        if not name.endswith(".lef"):
            continue
        with open(os.path.join(lef_dir, name)) as lef:
            text = lef.read()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sizes.setdefault(macro, (float(size.group(1)), float(size.group(2))))
            outputs.setdefault(macro, set(re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+OUTPUT", body)))
    return sizes, outputs


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


class Layout:
    def __init__(self, path):
        with open(path) as layout:
            text = layout.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())

        self.components = {}
        for item in statements(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             item, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[name] = (master, int(x) / self.units, int(y) / self.units, orient, status)
            else:
                name, master = item.split()[1:3]
                self.components[name] = (master, None, None, None, "UNPLACED")

        self.pins = {}
        for item in statements(text, "PINS"):
            name = item.split()[1]
            net = re.search(r"\+\s+NET\s+(\S+)", item).group(1)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)", item)
            point = (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", item)
            self.pins[name] = (net, point, layers, direction.group(1) if direction else "")

        self.nets = {}
        for item in statements(text, "NETS"):
            name = item.split()[1]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)
            self.nets[name] = [(owner, pin) for owner, pin in connections if not re.match(r"-?\d+$", owner)]

        self.soft_blockages = []
        for item in statements(text, "BLOCKAGES"):
            if "PLACEMENT" in item and "SOFT" in item:
                corners = [int(value) / self.units for value in re.findall(r"-?\d+", item.split("RECT", 1)[1])[:4]]
                self.soft_blockages.append(tuple(corners))

        self.special_layers = set()
        for item in statements(text, "SPECIALNETS"):
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", item))
        self.wire_layers = set()
        for item in statements(text, "NETS"):
            self.wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", item))

        self.pin_nets = {}
        for net, connections in self.nets.items():
            for owner, pin in connections:
                self.pin_nets[(owner, pin)] = net


def box(component, sizes):
    master, x, y, orient, _ = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def metal_level(layer):
    match = re.match(r"M(\d+)$", layer)
    return int(match.group(1)) if match else 0


def check_utilization(layout, settings, sizes, misses):
    margin = float(settings["core_margin"])
    x0, y0, x1, y1 = layout.die
    core = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin)
    content = 0.0
    for name, component in layout.components.items():
        master = component[0]
        if master not in sizes:
            misses.append(f"no LEF size for {master} ({name})")
            continue
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        content += width * height
    utilization = 100.0 * content / core
    tolerance = 100.0 * float(settings["utilization_tolerance"])
    configured = 100.0 * float(settings["lane_utilization"])
    if abs(configured - TARGET_UTILIZATION) > 1e-6:
        misses.append(f"the flow sizes the core for {configured:.0f}% utilization, the specification asks for "
                   f"{TARGET_UTILIZATION:.0f}%")
    if abs(utilization - TARGET_UTILIZATION) > tolerance:
        misses.append(f"utilization {utilization:.1f}% is outside {TARGET_UTILIZATION:.0f} +/- {tolerance:.0f}%")
    return utilization


def check_macros(layout, settings, sizes, misses):
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])
    margin = float(settings["core_margin"])
    row_min = float(settings["tap_row_min"])
    x0, y0, x1, y1 = layout.die
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
    macros = {name: c for name, c in layout.components.items() if c[0].startswith("fake")}
    boxes = {name: box(c, sizes) for name, c in macros.items()}

    node = {}
    for name in macros:
        match = re.search(r"u_node_ram_(\d+)", name)
        if match:
            node[int(match.group(1))] = name
    if sorted(node) != list(range(6)):
        misses.append(f"node memories found: {sorted(node)}, expected 0 to 5")
        return

    for name, (master, _, _, orient, status) in macros.items():
        if status not in ("FIXED", "FIRM"):
            misses.append(f"macro {name} is not fixed ({status})")
        if orient not in ALLOWED_ORIENTS:
            misses.append(f"macro {name} is turned ({orient}); its M4 pins must stay horizontal")
        left, bottom, right, top = boxes[name]
        if left < core[0] - 1e-6 or bottom < core[1] - 1e-6 or right > core[2] + 1e-6 or top > core[3] + 1e-6:
            misses.append(f"macro {name} lies outside the core")

    # Rows beside a macro are either absent or long enough for a tap. A gap under two halos holds no row.
    for name, (left, bottom, right, top) in boxes.items():
        edges = [core[0], core[2]]
        for other, (other_left, other_bottom, other_right, other_top) in boxes.items():
            if other != name and other_bottom < top and bottom < other_top:
                edges += [other_left, other_right]
        west = min((left - edge for edge in edges if edge <= left + 1e-6), default=None)
        east = min((edge - right for edge in edges if edge >= right - 1e-6), default=None)
        for side, gap in (("west", west), ("east", east)):
            if gap is not None and 2 * halo_x - 1e-6 <= gap < row_min + 2 * halo_x - 1e-6:
                misses.append(f"macro {name} leaves a {gap:.2f} um gap on its {side}, too short for a tapped row")

    def faces_east(name):
        return macros[name][3] in ORIENT_PINS_EAST

    def pin_edge(name):
        left, _, right, _ = boxes[name]
        return right if faces_east(name) else left

    # Key memories face each other across the compare channel.
    keys = [node[index] for index in range(4)]
    east_facing = [name for name in keys if faces_east(name)]
    west_facing = [name for name in keys if not faces_east(name)]
    if len(east_facing) != 2 or len(west_facing) != 2:
        misses.append("key memories 0 to 3 must stand two facing east and two facing west")
    else:
        channel_west = max(pin_edge(name) for name in east_facing)
        channel_east = min(pin_edge(name) for name in west_facing)
        channel_bottom = min(boxes[name][1] for name in keys)
        channel_top = max(boxes[name][3] for name in keys)
        if channel_east <= channel_west:
            misses.append("key memories do not face each other across a channel")
        for name, (left, bottom, right, top) in boxes.items():
            if left < channel_east and right > channel_west and bottom < channel_top and top > channel_bottom:
                misses.append(f"macro {name} stands in the compare channel")

    # Pointer memories face the pin strip with nothing in between. The context regfiles face it too, but
    # stand in a row whose gaps carry their wires.
    for name in [name for name in macros if macros[name][0] == "fakeregfile_64x64"]:
        if not faces_east(name):
            misses.append(f"context regfile {name} does not face the east pin strip")
    for name in (node[4], node[5]):
        if not faces_east(name):
            misses.append(f"pointer memory {name} does not face the east pin strip")
            continue
        _, bottom, right, top = boxes[name]
        for other, (other_left, other_bottom, _, other_top) in boxes.items():
            if other != name and other_left >= right - 1e-6 and other_bottom < top and bottom < other_top:
                misses.append(f"macro {other} stands between {name} and the pin strip")

    # Keep-outs: no cell in a halo, and a soft blockage before every pin edge for the hold buffers.
    for name, (left, bottom, right, top) in boxes.items():
        keep_out = (left - halo_x, bottom - halo_y, right + halo_x, top + halo_y)
        for cell, component in layout.components.items():
            if cell in macros or component[1] is None:
                continue
            cell_left, cell_bottom, cell_right, cell_top = box(component, sizes)
            if (cell_left < keep_out[2] - 1e-6 and keep_out[0] < cell_right - 1e-6
                    and cell_bottom < keep_out[3] - 1e-6 and keep_out[1] < cell_top - 1e-6):
                misses.append(f"cell {cell} lies in the keep-out of macro {name}")
                break
        edge = pin_edge(name)
        covered = [b for b in layout.soft_blockages
                   if (abs(b[0] - edge) < 1e-3 or abs(b[2] - edge) < 1e-3)
                   and b[1] <= bottom + 1e-3 and b[3] >= top - 1e-3]
        if not covered:
            misses.append(f"macro {name} has no hold-buffer strip before its pins")


def check_pins(layout, settings, limits, misses):
    pin_layer = settings["pin_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    top_level = metal_level(limits["routing"]["top_layer"])
    _, _, x1, _ = layout.die
    for name, (net, point, layers, _) in layout.pins.items():
        if point is None:
            misses.append(f"pin {name} is not placed")
            continue
        if net in SUPPLY_NETS:
            if set(layers) != {supply_layer}:
                misses.append(f"supply pin {name} is on {sorted(set(layers))}, not {supply_layer}")
            continue
        if set(layers) != {pin_layer}:
            misses.append(f"pin {name} is on {sorted(set(layers))}, not {pin_layer}")
        if any(metal_level(layer) > top_level for layer in layers):
            misses.append(f"pin {name} lies above {limits['routing']['top_layer']}")
        if abs(point[0] - x1) > 0.1:
            misses.append(f"pin {name} is not on the east edge")


def check_layers(layout, settings, limits, misses):
    top = limits["routing"]["top_layer"]
    signal_top = settings["signal_layers"].split("-")[-1]
    if signal_top != top or settings["top_layer"] != top:
        misses.append(f"the flow routes signals up to {signal_top}, the lane's limit is {top}")
    if settings["supply_pin_layer"] != limits["routing"]["top_supply_layer"]:
        misses.append(f"the flow puts supply pins on {settings['supply_pin_layer']}, "
                   f"the limit is {limits['routing']['top_supply_layer']}")
    for layer in sorted(layout.special_layers | layout.wire_layers):
        if metal_level(layer) > metal_level(top):
            misses.append(f"wires on {layer} lie above {top}")


def driver_of(layout, outputs, net):
    for owner, pin in layout.nets.get(net, []):
        if owner == "PIN":
            if layout.pins.get(pin, (None, None, None, "OUTPUT"))[3] == "INPUT":
                return ("PIN", pin)
        elif pin in outputs.get(layout.components[owner][0], ()):
            return (owner, pin)
    return None


def source_through_buffers(layout, outputs, net):
    """Flop output or port behind a net, past buffers and inverters, with the number of inversions."""
    inversions = 0
    for _ in range(64):
        driver = driver_of(layout, outputs, net)
        if driver is None:
            return None, inversions
        owner, _ = driver
        if owner == "PIN":
            return driver, inversions
        master = layout.components[owner][0]
        if BUFFER_MASTER.match(master) or INVERTER_MASTER.match(master):
            inversions += bool(INVERTER_MASTER.match(master))
            net = layout.pin_nets.get((owner, "A"))
            continue
        return driver, inversions
    return None, inversions


def check_scan(layout, settings, outputs, misses):
    chains = int(settings["scan_chains"])
    avoid = settings["sync_first_stage"].split()
    flops = {name for name, c in layout.components.items() if c[0].startswith("SDF")}
    plain = sorted(name for name, c in layout.components.items() if re.match(r"DFF|DHL|DLL", c[0]))
    for name in plain[:10]:
        misses.append(f"flop {name} has no scan twin ({layout.components[name][0]})")
    if len(plain) > 10:
        misses.append(f"... and {len(plain) - 10} more flops without a scan twin")

    # Scan enables reach every scan flop from scan_en through buffers and pairs of inverters.
    for flop in sorted(flops):
        net = layout.pin_nets.get((flop, "SE"))
        source, inversions = source_through_buffers(layout, outputs, net) if net else (None, 0)
        if source != ("PIN", "scan_en") or inversions % 2:
            misses.append(f"scan flop {flop} has its SE off the scan_en tree")
            break

    following = {}
    for flop in flops:
        net = layout.pin_nets.get((flop, "SI"))
        source = source_through_buffers(layout, outputs, net)[0] if net else None
        if source is None:
            misses.append(f"scan flop {flop} has nothing on its SI")
            continue
        key = source[1] if source[0] == "PIN" else source[0]
        if key in following:
            misses.append(f"{key} feeds the SI of both {following[key]} and {flop}")
        following[key] = flop

    ports = sorted(name for name in layout.pins if re.match(r"scan_in\[\d+\]$", name))
    if len(ports) != chains:
        misses.append(f"{len(ports)} scan inputs for {chains} chains")
    lengths = []
    seen = set()
    for index in range(chains):
        port_in, port_out = f"scan_in[{index}]", f"scan_out[{index}]"
        if port_out not in layout.pins:
            misses.append(f"no port {port_out}")
            continue
        end = source_through_buffers(layout, outputs, layout.pins[port_out][0])[0]
        if end is None or end[0] == "PIN" or end[0] not in flops:
            misses.append(f"{port_out} is not driven by a scan flop")
            continue
        chain = []
        current = following.get(port_in)
        while current is not None and current not in seen:
            seen.add(current)
            chain.append(current)
            if current == end[0]:
                break
            current = following.get(current)
        if not chain or chain[-1] != end[0]:
            misses.append(f"chain {index} does not run from {port_in} to {port_out}")
        elif any(re.fullmatch(pattern.replace("*", ".*").replace("[", r"\[").replace("]", r"\]"), chain[-1])
                 for pattern in avoid):
            misses.append(f"chain {index} ends on a synchronizer's first stage ({chain[-1]})")
        lengths.append(len(chain))
    missing = flops - seen
    if missing:
        misses.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        misses.append(f"chain lengths {lengths} are not balanced")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout")
    parser.add_argument("--config", default="flow/lane/config.tcl")
    parser.add_argument("--limits", default="signoff/btl_lane.limits.toml")
    args = parser.parse_args()

    settings = read_config(args.config)
    with open(args.limits, "rb") as limits_file:
        limits = tomllib.load(limits_file)
    sizes, outputs = read_lefs()
    layout = Layout(args.layout)
    misses = []

    utilization = check_utilization(layout, settings, sizes, misses)
    check_macros(layout, settings, sizes, misses)
    check_pins(layout, settings, limits, misses)
    check_layers(layout, settings, limits, misses)
    lengths = check_scan(layout, settings, outputs, misses)

    print(f"utilization {utilization:.1f}%, scan chains {lengths}")
    for miss in misses:
        print(f"MISS: {miss}")
    if misses:
        print(f"{args.layout}: {len(misses)} floorplan or scan targets missed")
        return 1
    print(f"{args.layout}: floorplan and scan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
