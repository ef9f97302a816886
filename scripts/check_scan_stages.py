#!/usr/bin/env python3
"""Scan port stages read nothing but scan: check_scan_stages.py TILE_NETLIST LANE_NETLIST [--self-test]"""

import argparse
import copy
import sys

from scan_shift import expand, parse_netlists, port_bits

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK"}
PASSING = ("BUF", "INV", "HB")


def stage_kind(name):
    if name.startswith(("scan_in_q[", "scan_in_cfg_q")):
        return "in"
    if name.startswith(("scan_out_q[", "scan_out_cfg_q")):
        return "out"
    return None


def connections(module, modules):
    """Loads of every net bit, and the output net bits of every instance."""
    loads = {}
    outputs = {}
    for cell, name, pins in module.instances:
        block = modules.get(cell)
        for pin, tokens in pins.items():
            bits = expand(module, tokens)
            if block is not None:
                is_output = block.direction.get(pin) == "output"
                targets = [f"{pin}[{index}]" if block.width.get(pin) else pin
                           for index in (range(block.width[pin][0], block.width[pin][1] - 1, -1)
                                         if block.width.get(pin) else [None])]
            else:
                is_output = pin in OUTPUT_PINS
                targets = [pin] * len(bits)
            for bit, target in zip(bits, targets):
                if is_output:
                    outputs.setdefault(name, []).append(bit)
                else:
                    loads.setdefault(bit, []).append((cell, name, target))
    for left, right in module.assigns:
        for target, source in zip(expand(module, left), expand(module, right)):
            loads.setdefault(source, []).append(("assign", target, None))
    return loads, outputs


def trace(module, modules, start_bits, allowed, misses, label):
    """Follow start_bits through buffers and inverters; every other load must satisfy allowed()."""
    loads, outputs = connections(module, modules)
    ports = {bit for port, direction in module.direction.items() if direction == "output"
             for bit in port_bits(module, port)}
    seen = set()
    ends = []
    pending = list(start_bits)
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in ports:
            ends.append(("port", bit, None))
        for cell, name, pin in loads.get(bit, []):
            if cell == "assign":
                pending.append(name)
            elif cell.startswith(PASSING) and cell not in modules:
                pending += outputs.get(name, [])
            else:
                ends.append((cell, name, pin))
    for end in ends:
        if not allowed(end):
            misses.append(f"{label} reaches {end[0]} {end[1]}{'/' + end[2] if end[2] else ''}")
    return ends


def check(modules, tile_top, lane_top):
    misses = []
    tile = modules[tile_top]
    lane = modules[lane_top]
    _, outputs = connections(tile, modules)
    stages = {"in": [], "out": []}
    for cell, name, _ in tile.instances:
        kind = stage_kind(name)
        if kind and cell.startswith(("DFF", "SDF")):
            stages[kind].append(name)
    if len(stages["in"]) != 21 or len(stages["out"]) != 21:
        misses.append(f"expected 21 input and 21 output stages, found {len(stages['in'])} and {len(stages['out'])}")

    # Input stages: scan-in pins of flops in the top or of the lanes
    lane_inputs = set()

    def input_end(end):
        cell, name, pin = end
        if cell.startswith("SDF") and pin == "SI":
            return True
        if cell == lane_top and pin.startswith("scan_in["):
            lane_inputs.add(pin)
            return True
        return False

    for name in stages["in"]:
        ends = trace(tile, modules, outputs.get(name, []), input_end, misses, name)
        if not ends:
            misses.append(f"{name} drives nothing")

    # Inside the lane, its scan inputs reach only scan-in pins
    for pin in sorted(lane_inputs):
        trace(lane, modules, [pin], lambda end: end[0].startswith("SDF") and end[2] == "SI", misses,
              f"{lane_top} {pin}")

    # Output stages: the scan-out pins only
    for name in stages["out"]:
        ends = trace(tile, modules, outputs.get(name, []),
                     lambda end: end[0] == "port" and end[1].startswith("scan_out["), misses, name)
        if not ends:
            misses.append(f"{name} drives nothing")
    return misses, stages, lane_inputs


def self_test(modules, tile_top, lane_top):
    """Two broken copies: an input stage on a D pin, and an output stage read by a gate."""
    failed = 0
    broken = copy.deepcopy(modules)
    tile = broken[tile_top]
    _, outputs = connections(tile, broken)
    stage = next(name for cell, name, _ in tile.instances
                 if stage_kind(name) == "in" and cell.startswith(("DFF", "SDF")))
    ends = trace(tile, broken, outputs.get(stage, []), lambda end: True, [], stage)
    flop = next((end[1] for end in ends if end[0].startswith("SDF") and end[2] == "SI"), None)
    if flop is None:
        print(f"self-test: {stage} reaches no scan-in pin in the top")
        return 1
    for cell, name, pins in tile.instances:
        if name == flop:
            pins["D"], pins["SI"] = pins["SI"], pins["D"]
    misses, _, _ = check(broken, tile_top, lane_top)
    if not any("/D" in miss for miss in misses):
        print("self-test: a stage on a D pin was not found")
        failed += 1

    broken = copy.deepcopy(modules)
    tile = broken[tile_top]
    _, outputs = connections(tile, broken)
    stage = next(name for cell, name, _ in tile.instances
                 if stage_kind(name) == "out" and cell.startswith(("DFF", "SDF")))
    net = outputs[stage][0]
    tile.instances.append(("AND2x2_ASAP7_75t_R", "self_test_gate", {"A": [net], "B": [net], "Y": ["self_test_net"]}))
    misses, _, _ = check(broken, tile_top, lane_top)
    if not any("self_test_gate" in miss for miss in misses):
        print("self-test: an output stage read by a gate was not found")
        failed += 1
    print("SCAN STAGES SELF-TEST " + ("FAIL" if failed else "PASS: both broken copies fail"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tile_netlist")
    parser.add_argument("lane_netlist")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    modules = parse_netlists([args.lane_netlist, args.tile_netlist])
    for top in ("btl_tile", "btl_lane"):
        if top not in modules:
            print(f"SCAN STAGES FAIL: {top} not found in the netlists")
            return 1
    if args.self_test:
        return self_test(modules, "btl_tile", "btl_lane")
    misses, stages, lane_inputs = check(modules, "btl_tile", "btl_lane")
    for miss in misses:
        print(f"MISS: {miss}")
    if misses:
        print(f"SCAN STAGES FAIL: {len(misses)} misses")
        return 1
    print(f"SCAN STAGES PASS: {len(stages['in'])} input stages reach only scan-in pins (and {len(lane_inputs)} "
          f"lane scan inputs, which reach only scan-in pins), {len(stages['out'])} output stages only scan_out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
