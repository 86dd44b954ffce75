# Mask comparison of two GDS files

import argparse
import collections
import csv
import os
import re
import sys
import time
import xml.etree.ElementTree

import klayout.db as db

KIT_TECH = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech")
ROUTING_TYPES = {"NET", "VIA"}


class CompareError(Exception):
    pass


def say(message):
    print(f"compare_masks: {message}", flush=True)


def read_layer_names(path):
    names = {}
    bases = collections.defaultdict(set)
    try:
        root = xml.etree.ElementTree.parse(path).getroot()
    except (OSError, xml.etree.ElementTree.ParseError) as error:
        raise CompareError(f"cannot read layer names from {path}: {error}")
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if entry.find("group-members") is not None and not source:
            continue
        match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", source or "")
        if not name or not match:
            raise CompareError(f"{path}: cannot parse layer entry name={name!r} source={source!r}")
        key = (int(match.group(1)), int(match.group(2)))
        names[key] = name
        bases[key[0]].add(name.split(".")[0])
    if not names:
        raise CompareError(f"{path} names no layer")
    for number, base in bases.items():
        if len(base) > 1:
            raise CompareError(f"{path} gives layer {number} several names: {', '.join(sorted(base))}")
    return names, {number: base.pop() for number, base in bases.items()}


def read_routing_layers(path, bases):
    routing = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CompareError(f"cannot read layer map {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            raise CompareError(f"{path}:{number}: cannot parse {line.strip()!r}")
        name, kinds, layer = fields[0], set(fields[1].split(",")), int(fields[2])
        if not kinds & ROUTING_TYPES:
            continue
        if bases.get(layer) != name:
            raise CompareError(f"{path}:{number}: {name} is layer {layer}, which the layer names call {bases.get(layer)}")
        routing[layer] = name
    if not routing:
        raise CompareError(f"{path} maps no metal or via layer")
    return routing


def read_gds(path):
    if not os.path.isfile(path):
        raise CompareError(f"cannot read {path}: no such file")
    start = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    tops = sorted(cell.name for cell in layout.top_cells())
    say(f"read {path} in {time.time() - start:.1f} s, dbu {layout.dbu} um, top cells {' '.join(tops) or 'none'}")
    return layout, tops


def pick_top(base, eco, wanted):
    (base_path, base_layout, base_tops), (eco_path, eco_layout, eco_tops) = base, eco
    if base_tops != eco_tops:
        raise CompareError(f"different top cells: {base_path} has {' '.join(base_tops) or 'none'}, "
                           f"{eco_path} has {' '.join(eco_tops) or 'none'}")
    if wanted is None:
        if len(base_tops) != 1:
            raise CompareError(f"{base_path} has {len(base_tops)} top cells, so name one with --top")
        wanted = base_tops[0]
    for path, layout, tops in (base, eco):
        if layout.cell(wanted) is None:
            raise CompareError(f"top cell {wanted} missing from {path}")
        if wanted not in tops:
            raise CompareError(f"{wanted} is not a top cell of {path}")
    return wanted


def describe(key, names, bases, routing):
    layer, datatype = key
    if layer not in bases:
        return "unnamed", "unnamed"
    name = names.get(key, f"{bases[layer]}.datatype{datatype}")
    return name, ("metal" if layer in routing else "base")


def text_keys(layout, cell, index, scale):
    counts = collections.Counter()
    if index is None:
        return counts
    texts = db.Texts(layout.begin_shapes(cell, index), db.ICplxTrans(scale))
    for text in texts.each():
        counts[(text.string, text.x, text.y)] += 1
    return counts


def compare_layer(key, base, eco, dbu, threads, tile):
    (base_layout, base_cell), (eco_layout, eco_cell) = base, eco
    base_index = base_layout.find_layer(*key)
    eco_index = eco_layout.find_layer(*key)

    # XOR the flattened layer tile by tile
    # A file without the layer gets an empty one, so that the script sees
    # both inputs.
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.input("base", base_layout.begin_shapes(base_cell, base_layout.layer(*key)))
    processor.input("eco", eco_layout.begin_shapes(eco_cell, eco_layout.layer(*key)))
    difference = db.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, base ^ eco)")
    processor.execute(f"compare_masks {key[0]}/{key[1]}")

    # Join pieces cut at tile edges
    difference.merge()
    area = difference.area() * dbu * dbu
    polygons = difference.count()

    # Compare labels by string and position
    # Label datatypes hold texts only, which the XOR above never sees.
    base_texts = text_keys(base_layout, base_cell, base_index, base_layout.dbu / dbu)
    eco_texts = text_keys(eco_layout, eco_cell, eco_index, eco_layout.dbu / dbu)
    labels = sum(((base_texts - eco_texts) + (eco_texts - base_texts)).values())
    return area, polygons, labels


def listing(rows):
    return ", ".join(f"{row['name']} {row['layer']}/{row['datatype']} {row['area']:.6f} um2"
                     + (f" {row['labels']} labels" if row["labels"] else "") for row in rows)


def compare(options):
    start = time.time()

    # Read the layer names and the routing stack from the kit
    names, bases = read_layer_names(options.lyp)
    routing = read_routing_layers(options.map, bases)
    say(f"{len(names)} layer names from {options.lyp}")
    say("metal and via layers from " + options.map + ": "
        + " ".join(f"{name} {layer}" for layer, name in sorted(routing.items())))

    # Read both files and match their top cells
    base_layout, base_tops = read_gds(options.base)
    eco_layout, eco_tops = read_gds(options.eco)
    top = pick_top((options.base, base_layout, base_tops), (options.eco, eco_layout, eco_tops), options.top)
    base = (base_layout, base_layout.cell(top).cell_index())
    eco = (eco_layout, eco_layout.cell(top).cell_index())
    dbu = min(base_layout.dbu, eco_layout.dbu)
    if base_layout.dbu != eco_layout.dbu:
        say(f"database units differ, so both files are compared at {dbu} um")

    # Compare every layer of either file
    keys = sorted({(info.layer, info.datatype) for layout in (base_layout, eco_layout)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    say(f"comparing {len(keys)} layers of {top} on {options.threads} threads, {options.tile} um tiles")
    rows = []
    for key in keys:
        layer_start = time.time()
        name, kind = describe(key, names, bases, routing)
        area, polygons, labels = compare_layer(key, base, eco, dbu, options.threads, options.tile)
        status = "differs" if polygons or labels else "same"
        rows.append(dict(layer=key[0], datatype=key[1], name=name, kind=kind, status=status,
                         area=area, polygons=polygons, labels=labels))
        say(f"{name} {key[0]}/{key[1]} {kind} {status}, XOR area {area:.6f} um2, XOR polygons {polygons}, "
            f"label changes {labels} ({time.time() - layer_start:.1f} s)")

    # Write one row per layer
    with open(options.report, "w", newline="") as report:
        writer = csv.writer(report, lineterminator="\n")
        writer.writerow(["layer", "datatype", "name", "class", "status", "xor_area_um2", "xor_polygons",
                         "label_changes"])
        for row in rows:
            writer.writerow([row["layer"], row["datatype"], row["name"], row["kind"], row["status"],
                             f"{row['area']:.6f}", row["polygons"], row["labels"]])
    say(f"report in {options.report}")
    say(f"{len(rows)} layers compared in {time.time() - start:.1f} s")

    # Judge the changed layers
    unnamed = [row for row in rows if row["kind"] == "unnamed"]
    changed = [row for row in rows if row["status"] == "differs"]
    changed_base = [row for row in changed if row["kind"] != "metal"]
    changed_metal = [row for row in changed if row["kind"] == "metal"]
    if unnamed:
        raise CompareError("layers the kit does not name: "
                           + ", ".join(f"{row['layer']}/{row['datatype']}" for row in unnamed))
    if changed_base:
        raise CompareError(f"base layers differ: {listing(changed_base)}")
    if changed_metal:
        say(f"PASS only metal and via layers differ: {listing(changed_metal)}")
    else:
        say("PASS no layer differs")


def main():
    parser = argparse.ArgumentParser(prog="compare_masks.py")
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--top")
    parser.add_argument("--lyp", default=os.path.join(KIT_TECH, "sg13g2.lyp"))
    parser.add_argument("--map", default=os.path.join(KIT_TECH, "sg13g2.map"))
    parser.add_argument("--threads", type=int, default=os.cpu_count())
    parser.add_argument("--tile", type=float, default=200.0)
    options = parser.parse_args()

    # Drop an old report, so that a failed run leaves none behind
    if os.path.exists(options.report):
        os.remove(options.report)
    try:
        compare(options)
    except CompareError as error:
        say(f"FAIL {error}")
        sys.exit(1)
    except Exception as error:
        say(f"FAIL {type(error).__name__}: {error}")
        raise


if __name__ == "__main__":
    main()
