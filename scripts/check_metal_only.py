#!/usr/bin/env python3
"""Check that a revision's GDS equals its base on every layer below the first metal layer.

usage: check_metal_only.py [--jobs N] [--self-test --out DIR] NAME BASE_GDS REVISION_GDS
"""

import argparse
import collections
import multiprocessing
import os
import re
import sys
import tempfile
import time

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LAYER_MAP = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7", "cdslib", "asap7_TechLib_10",
                         "asap7_TechLib.layermap")
METAL = re.compile(r"[MV][1-9]")
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")


def kit_layers(path):
    """(layer, datatype) -> name.purpose for every entry of the kit's layer map."""
    layers = {}
    with open(path) as layer_map:
        for line in layer_map:
            fields = line.split()
            if len(fields) == 4 and not fields[0].startswith("#") and fields[2].isdigit() and fields[3].isdigit():
                layers[(int(fields[2]), int(fields[3]))] = f"{fields[0]}.{fields[1]}"
    if not layers:
        raise SystemExit(f"no layers in {path}")
    return layers


def annotation_layers():
    """Layers that the GDS stages' DEF reader adds for the die area, placement blockages and regions.

    Two of them are numbered by the reader itself, so they are found by reading a small DEF with the
    stages' technology.
    """
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    options.lefdef_config.read_lef_with_def = False
    sample = ("VERSION 5.8 ;\nDESIGN sample ;\nUNITS DISTANCE MICRONS 4000 ;\n"
              "DIEAREA ( 0 0 ) ( 40000 40000 ) ;\n"
              "REGIONS 1 ;\n- region ( 0 0 ) ( 4000 4000 ) + TYPE FENCE ;\nEND REGIONS\n"
              "BLOCKAGES 1 ;\n- PLACEMENT RECT ( 8000 8000 ) ( 12000 12000 ) ;\nEND BLOCKAGES\nEND DESIGN\n")
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "sample.def")
        with open(path, "w") as out:
            out.write(sample)
        layout = db.Layout()
        layout.read(path, options)
    layers = {}
    config = options.lefdef_config
    for name in (config.cell_outline_layer, config.placement_blockage_layer, config.region_layer):
        info = next((layout.get_info(index) for index in layout.layer_indexes() if layout.get_info(index).name == name),
                    None)
        if info is None:
            raise SystemExit(f"the GDS stages' technology gave no layer for {name}")
        layers[(info.layer, info.datatype)] = f"{name} (from the DEF)"
    return layers


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"{path} has {len(tops)} top cells")
    return layout


def texts_of(layout, spec):
    index = layout.find_layer(*spec)
    if index is None:
        return []
    iterator = layout.top_cell().begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    found = []
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found.append((text.string, text.x, text.y))
        iterator.next()
    return sorted(found)


def compare_layer(base, revision, spec, threads):
    """Shape counts of both files and the size of their XOR, in deep mode."""
    store = db.DeepShapeStore()
    store.threads = threads
    counts = []
    regions = []
    for layout in (base, revision):
        index = layout.find_layer(*spec)
        if index is None:
            counts.append(None)
            regions.append(db.Region())
            continue
        region = db.Region(layout.top_cell().begin_shapes_rec(index), store)
        regions.append(region)
        counts.append(region.count())
    difference = regions[0] ^ regions[1]
    differing = 0 if difference.is_empty() else difference.count()
    texts = [collections.Counter(texts_of(layout, spec)) for layout in (base, revision)]
    text_counts = [sum(found.values()) for found in texts]
    differing_texts = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
    box = None if difference.is_empty() else str(difference.bbox().to_dtype(base.dbu))
    return counts, text_counts, differing, differing_texts, box


# Workers share the two layouts, read once before the pool starts.
shared = {}


def compare_worker(task):
    spec, threads = task
    return spec, compare_layer(shared["base"], shared["revision"], spec, threads)


def present_layers(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()
            if not layout.top_cell().bbox_per_layer(index).empty()}


def check(name, base, revision, jobs, label="", quiet=False):
    """Print every layer of either file and return the misses."""
    misses = []
    base_top = base.top_cell()
    revision_top = revision.top_cell()
    if base_top.name != revision_top.name:
        misses.append(f"top cell {revision_top.name}, {base_top.name} in the base")
    if abs(base.dbu - revision.dbu) > 1e-12:
        misses.append(f"database unit {revision.dbu}, {base.dbu} in the base")

    kit = kit_layers(LAYER_MAP)
    annotation = annotation_layers()
    base_present = present_layers(base)
    revision_present = present_layers(revision)
    kinds = {}
    for spec in sorted(base_present | revision_present):
        if spec in kit:
            kinds[spec] = ("metal" if METAL.fullmatch(kit[spec].split(".")[0]) else "base", kit[spec])
        elif spec in annotation:
            kinds[spec] = ("annotation", annotation[spec])
        else:
            kinds[spec] = ("unknown", "not in the kit's layer map")
    compared = [spec for spec, (kind, _) in kinds.items() if kind in ("base", "annotation")]

    shared["base"] = base
    shared["revision"] = revision
    tasks = [(spec, 1 if jobs > 1 else 4) for spec in compared]
    if jobs > 1:
        with multiprocessing.get_context("fork").Pool(jobs) as pool:
            results = dict(pool.map(compare_worker, tasks, chunksize=1))
    else:
        results = dict(map(compare_worker, tasks))

    rows = []
    for spec, (kind, layer_name) in kinds.items():
        in_base = spec in base_present
        in_revision = spec in revision_present
        if kind in ("base", "annotation"):
            counts, text_counts, differing, differing_texts, box = results[spec]
            shapes = [(f"{count}" if count is not None else "-") + (f" + {texts} texts" if texts else "")
                      for count, texts in zip(counts, text_counts)]
            if differing or differing_texts:
                verdict = f"{differing} polygons" + (f", {differing_texts} texts" if differing_texts else "") + " differ"
                where = f" within {box}" if box else ""
                misses.append(f"{layer_name} ({spec[0]}/{spec[1]}): XOR not empty, {verdict}{where}")
            else:
                verdict = "XOR empty"
        else:
            shapes = ["yes" if in_base else "-", "yes" if in_revision else "-"]
            verdict = "not compared" if kind == "metal" else "UNKNOWN LAYER"
            if kind == "unknown":
                misses.append(f"{spec[0]}/{spec[1]} is not in the kit's layer map")
        if in_base != in_revision:
            misses.append(f"{layer_name} ({spec[0]}/{spec[1]}) only in the {'base' if in_base else 'revision'}")
            verdict += ", in one file only"
        rows.append((f"{spec[0]}/{spec[1]}", layer_name, kind, shapes[0], shapes[1], verdict))

    if not quiet:
        header = ("layer", "name", "kind", "base shapes", "revision shapes", "result")
        widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
        for row in [header] + rows:
            print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        if not compared:
            misses.append("no layer below M1 in either file")
    print(f"{name}{label}: {len(compared)} layers below M1 compared, "
          f"{sum(1 for kind, _ in kinds.values() if kind == 'metal')} metal and via layers left out")
    return misses


def report(name, misses, label=""):
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"METAL-ONLY FAIL {name}{label}: {len(misses)} misses")
    else:
        print(f"METAL-ONLY PASS {name}{label}: every layer below M1 equals the base")


# Self-test faults
def logic_instance(layout):
    """An instance of a logic cell in the top cell with diffusion and gate shapes, nearest the middle."""
    top = layout.top_cell()
    middle = top.bbox().center()
    active = layout.find_layer(11, 0)
    best = None
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith(PHYSICAL_ONLY) or active is None or cell.bbox_per_layer(active).empty():
            continue
        distance = instance.bbox().center().distance(middle)
        if best is None or distance < best[0]:
            best = (distance, instance)
    if best is None:
        raise SystemExit("no logic cell with diffusion in the top cell")
    return best[1]


def instance_name(instance):
    name = instance.property(1)
    return f"{name} ({instance.cell.name})" if name else instance.cell.name


def plant_moved(path, out):
    """The revision with one logic cell one placement site (0.054 um) to the east."""
    layout = read_gds(path)
    instance = logic_instance(layout)
    step = round(0.054 / layout.dbu)
    instance.transform(db.Trans(step, 0))
    layout.write(out)
    return f"{instance_name(instance)} moved {step * layout.dbu:.3f} um east"


def plant_changed(path, out):
    """The revision with one diffusion shape of one cell instance 0.054 um wider."""
    layout = read_gds(path)
    instance = logic_instance(layout)
    active = layout.find_layer(11, 0)
    master = instance.cell
    variant = layout.cell(layout.add_cell(f"{master.name}_CHANGED"))
    variant.copy_tree(master)
    shape = next(variant.shapes(active).each())
    box = shape.bbox()
    step = round(0.054 / layout.dbu)
    shape.polygon = db.Polygon(db.Box(box.left, box.bottom, box.right + step, box.top))
    instance.cell_index = variant.cell_index()
    layout.write(out)
    return f"{instance_name(instance)}: diffusion box {box.to_dtype(layout.dbu)} widened by {step * layout.dbu:.3f} um"


def self_test(name, base_path, revision_path, out, jobs):
    """Both planted faults must fail the check, on a revision that passes it."""
    os.makedirs(out, exist_ok=True)
    base = read_gds(base_path)
    misses = check(name, base, read_gds(revision_path), jobs, " (as built)", quiet=True)
    report(name, misses, " (as built)")
    if misses:
        print(f"METAL-ONLY SELF-TEST FAIL {name}: the revision as built fails, so no planted fault can be judged")
        return 1
    caught = 0
    faults = (("moved_cell", plant_moved), ("changed_diffusion", plant_changed))
    for label, plant in faults:
        bad_path = os.path.join(out, f"{name}_{label}.gds")
        planted = plant(revision_path, bad_path)
        print(f"== {label}: {planted}")
        misses = check(name, base, read_gds(bad_path), jobs, f" ({label})")
        report(name, misses, f" ({label})")
        caught += bool(misses)
    if caught != len(faults):
        print(f"METAL-ONLY SELF-TEST FAIL {name}: {len(faults) - caught} of {len(faults)} planted faults passed")
        return 1
    print(f"METAL-ONLY SELF-TEST PASS {name}: both planted faults fail the check")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", help="level named in the output, e.g. lane")
    parser.add_argument("base_gds")
    parser.add_argument("revision_gds")
    parser.add_argument("--jobs", type=int, default=4, help="layers compared at once")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--out", help="folder for the self-test's faulty copies")
    args = parser.parse_args()

    missing = [path for path in (args.base_gds, args.revision_gds, LAYER_MAP) if not os.path.isfile(path)]
    if missing:
        print(f"METAL-ONLY FAIL {args.name}: missing input {', '.join(missing)}")
        return 1
    start = time.time()
    if args.self_test:
        if not args.out:
            parser.error("--self-test needs --out")
        result = self_test(args.name, args.base_gds, args.revision_gds, args.out, args.jobs)
    else:
        misses = check(args.name, read_gds(args.base_gds), read_gds(args.revision_gds), args.jobs)
        report(args.name, misses)
        result = 1 if misses else 0
    print(f"{args.name}: {time.time() - start:.0f} s")
    return result


if __name__ == "__main__":
    sys.exit(main())
