#!/usr/bin/env python3
"""Judges pass N of the tile's tree loop: tree_loop.py BUILD_DIR N (exit 0 ships, 3 runs pass N + 1, 1 stops)"""

import sys
from pathlib import Path

PLACES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3", "scan_stages"]
CORNERS = ["SS", "FF"]
# The lane pins are aimed at SS. The scan port stages are aimed at the mean of their SS and FF figures,
# since sign-off holds them within 5% of the period of the port registers' mean at every corner (50 ps at
# 1.0 GHz, 45 ps at 1.1 GHz).
AIMED = {"u_lane0": "SS", "u_lane1": "SS", "u_lane2": "SS", "u_lane3": "SS", "scan_stages": "mean"}
TOLERANCE = 10.0
LAST_PASS = 3


def fail(message):
    print(f"tree loop: {message}", file=sys.stderr)
    sys.exit(1)


def read_figures(path):
    """{(place, corner): (arrival, target)} from a file of the tree stage or the route stage."""
    if not path.is_file():
        fail(f"{path} is missing")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or fields[0] not in PLACES or fields[1] not in CORNERS:
            fail(f"{path}:{number}: line not read: {line}")
        try:
            figures[(fields[0], fields[1])] = (float(fields[2]), float(fields[3]))
        except ValueError:
            fail(f"{path}:{number}: line not read: {line}")
    missing = [f"{place} {corner}" for place in PLACES for corner in CORNERS if (place, corner) not in figures]
    if missing:
        fail(f"{path}: no figures for {', '.join(missing)}")
    return figures


def read_offsets(path):
    if path is None:
        return {place: 0.0 for place in PLACES}
    if not path.is_file():
        fail(f"{path} is missing")
    offsets = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or fields[0] not in PLACES:
            fail(f"{path}:{number}: line not read: {line}")
        offsets[fields[0]] = float(fields[1])
    if sorted(offsets) != sorted(PLACES):
        fail(f"{path}: expected offsets for {', '.join(PLACES)}")
    return offsets


def offsets_path(build, number):
    return None if number == 1 else build / f"tree_offsets_{number}.txt"


def load_pass(build, number):
    aim = read_figures(build / f"cts_{number}.tree")
    untrimmed = read_figures(build / f"final_{number}.untrimmed.tree")
    routed = read_figures(build / f"final_{number}.tree")
    offsets = read_offsets(offsets_path(build, number))
    leads = {}
    for name, figures in (("aim", aim), ("untrimmed", untrimmed), ("off", routed)):
        lead = {key: arrival - target for key, (arrival, target) in figures.items()}
        for place in PLACES:
            lead[(place, "mean")] = (lead[(place, "SS")] + lead[(place, "FF")]) / 2
        leads[name] = lead
    off = leads["off"]
    misses = {key: abs(value) - TOLERANCE for key, value in off.items()
              if abs(value) > TOLERANCE and (key[1] in CORNERS or AIMED[key[0]] == key[1])}
    return {"number": number, "aim": aim, "routed": routed, "offsets": offsets, "off": off, "misses": misses,
            "untrimmed_off": leads["untrimmed"], "aim_off": leads["aim"]}


def total_miss(result):
    return sum(result["misses"].values())


def aimed_met(result):
    return not any(corner == AIMED[place] for place, corner in result["misses"])


def estimate_error(result, place, corner=None):
    """How much sign-off reads a place later against its target than the estimate does, before the route
    stage's clock trim."""
    corner = corner or AIMED[place]
    return result["untrimmed_off"][(place, corner)] - result["aim_off"][(place, corner)]


def next_offsets(results):
    # The offset of a place is the estimate's error there, averaged over the passes so far, since the
    # routed tree moves by up to 20 ps from one pass to the next. The stage's own residual against its aim is
    # left out, so that it is not carried twice.
    return {place: sum(estimate_error(result, place) for result in results) / len(results) for place in PLACES}


def describe_misses(result, aimed=None):
    """Misses of a pass, all of them or only those at (True) or away from (False) each place's aim."""
    return ", ".join(f"{place} at {corner} {result['off'][(place, corner)]:+.1f} ps"
                     for place in PLACES for corner in CORNERS + ["mean"] if (place, corner) in result["misses"]
                     and (aimed is None or (corner == AIMED[place]) == aimed))


def report(results, verdict):
    lines = ["Tile tree loop: clk arrival against target (ps, latest rising edge)",
             f"The lane pins are aimed at SS, the scan port stages at the mean of SS and FF; a place is met",
             f"within {TOLERANCE:.0f} ps.",
             "est: the tree stage's placement estimate; untrim: sign-off's extraction of the routed pass before",
             "the clock trim; error: untrim less est off, the estimate's error; so: sign-off's extraction of the",
             "pass as it ships.", ""]
    header = (f"{'pass':>4}  {'place':<11} {'offset':>7}  {'corner':<6} {'est arr':>8} {'est tgt':>8} "
              f"{'est off':>8} {'untrim':>7} {'error':>7}  {'so arr':>8} {'so tgt':>8} {'so off':>8}")
    lines.append(header)
    lines.append("-" * len(header))
    for result in results:
        for place in PLACES:
            for corner in CORNERS + (["mean"] if AIMED[place] == "mean" else []):
                if corner in CORNERS:
                    est_arrival, est_target = (f"{value:>8.1f}" for value in result["aim"][(place, corner)])
                    so_arrival, so_target = (f"{value:>8.1f}" for value in result["routed"][(place, corner)])
                else:
                    est_arrival = est_target = so_arrival = so_target = f"{'':>8}"
                off = result["off"][(place, corner)]
                mark = "  miss" if (place, corner) in result["misses"] else ""
                lines.append(f"{result['number']:>4}  {place:<11} {result['offsets'][place]:>+7.1f}  {corner:<6} "
                             f"{est_arrival} {est_target} {result['aim_off'][(place, corner)]:>+8.1f} "
                             f"{result['untrimmed_off'][(place, corner)]:>+7.1f} "
                             f"{estimate_error(result, place, corner):>+7.1f}  "
                             f"{so_arrival} {so_target} {off:>+8.1f}{mark}")
        lines.append(f"      pass {result['number']}: misses {total_miss(result):.1f} ps beyond the tolerance"
                     + (f" ({describe_misses(result)})" if result["misses"] else ""))
    lines += ["", verdict]
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 3:
        fail("usage: tree_loop.py BUILD_DIR N")
    build = Path(sys.argv[1])
    number = int(sys.argv[2])
    (build / "tree_loop.txt").unlink(missing_ok=True)
    results = [load_pass(build, index) for index in range(1, number + 1)]
    last = results[-1]
    (build / "tree_loop.pass").unlink(missing_ok=True)

    another = False
    if last["misses"]:
        if number == 1:
            another = True
        elif number < LAST_PASS:
            another = total_miss(last) < total_miss(results[-2])
    if another:
        offsets = next_offsets(results)
        text = "".join(f"{place} {offsets[place]:.1f}\n" for place in PLACES)
        path = offsets_path(build, number + 1)
        path.write_text(f"# offsets (ps) of pass {number + 1}: sign-off's lead over the target at each place's aim "
                        f"less the estimate's, over passes 1 to {number}\n" + text)
        verdict = f"pass {number}: {describe_misses(last)}; pass {number + 1} runs with offsets from pass {number}"
        (build / "tree_loop.txt").write_text(report(results, verdict))
        print(verdict)
        sys.exit(3)

    # A pass whose misses lie only away from each place's aim ships, and those stay open.
    shippable = [result for result in results if aimed_met(result)]
    if not shippable:
        stop = "; ".join(f"pass {result['number']}: {describe_misses(result, True)}" for result in results)
        verdict = f"STOP: no pass meets every place's aim: {stop}"
        (build / "tree_loop.txt").write_text(report(results, verdict))
        fail(verdict)
    chosen = min(shippable, key=total_miss)
    if chosen["misses"]:
        verdict = f"pass {chosen['number']} ships, every place met at its aim; open: {describe_misses(chosen)}"
    else:
        verdict = f"pass {chosen['number']} ships, every place met at {' and '.join(CORNERS)}"
    (build / "tree_loop.txt").write_text(report(results, verdict))
    (build / "tree_loop.pass").write_text(f"{chosen['number']}\n")
    print(verdict)


if __name__ == "__main__":
    main()
