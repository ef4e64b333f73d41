#!/usr/bin/env python3
# Base layer compare of two GDS files

import argparse
import os
import re
import sys
import time

import klayout.db as db


def fail(message):
    print(f"layer_compare: FAIL, {message}")
    sys.exit(1)


# Read the kit's layer names
# Every layer that is not a routing metal or cut from M2 up is a base layer,
# and so is a layer that the properties file does not name, so that an
# unknown layer is compared rather than skipped.
def upper_layers(lyp):
    if not os.path.isfile(lyp):
        fail(f"no layer properties at {lyp}")
    text = open(lyp).read()
    upper = set()
    named = 0
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        source = re.search(r"<source>\s*(\d+)/(\d+)", block)
        name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(\S+)", block)
        if not source or not name:
            continue
        named += 1
        if re.fullmatch(r"(M[2-9]|V[1-9]|Pad)", name.group(1)):
            upper.add(int(source.group(1)))
    if named == 0 or not upper:
        fail(f"no layer names read from {lyp}")
    return upper


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"no GDS at {path}")
    layout = db.Layout()
    start = time.time()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    print(f"layer_compare: read {path} ({tops[0].name}, dbu {layout.dbu}) in {time.time() - start:.0f} s")
    return layout


# List the base layers that hold shapes anywhere below the top cell
def base_layers(layout, upper):
    found = {}
    top = layout.top_cell()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in upper:
            continue
        if top.begin_shapes_rec(index).at_end():
            continue
        found[(info.layer, info.datatype)] = index
    return found


# Move one cell instance in a copy, as a bad input for the self-test
def plant_moved_cell(source, target, step_um):
    layout = read_layout(source)
    top = layout.top_cell()
    for instance in top.each_inst():
        name = instance.cell.name
        if not re.match(r"(FILLER|TAPCELL|VIA|via)", name, re.I) and instance.cell.child_cells() == 0:
            break
    else:
        fail(f"no standard cell instance in {source}")
    moved = instance.dcplx_trans
    instance.dcplx_trans = db.DCplxTrans(1.0, moved.angle, moved.is_mirror(),
                                         moved.disp + db.DVector(step_um, 0.0))
    layout.write(target)
    print(f"layer_compare: moved {name} at {moved.disp} by {step_um} um, written {target}")


# Delete one base layer in a copy
def plant_missing_layer(source, target, layer):
    layout = read_layout(source)
    number, datatype = (int(part) for part in layer.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        fail(f"{source} has no layer {layer} to delete")
    layout.delete_layer(index)
    layout.write(target)
    print(f"layer_compare: deleted layer {layer}, written {target}")


def compare(reference_path, candidate_path, lyp, threads, tile_um):
    upper = upper_layers(lyp)
    reference = read_layout(reference_path)
    candidate = read_layout(candidate_path)
    if abs(reference.dbu - candidate.dbu) > 1e-12:
        fail(f"database units differ ({reference.dbu} and {candidate.dbu})")

    # Match the base layers
    reference_layers = base_layers(reference, upper)
    candidate_layers = base_layers(candidate, upper)
    misses = 0
    for layer in sorted(set(reference_layers) ^ set(candidate_layers)):
        side = "reference" if layer in reference_layers else "candidate"
        print(f"layer_compare: layer {layer[0]}/{layer[1]} only in the {side} MISS")
        misses += 1
    common = sorted(set(reference_layers) & set(candidate_layers))
    if not common:
        fail("no base layer in common")
    print(f"layer_compare: {len(common)} base layers: " + " ".join(f"{l}/{d}" for l, d in common))

    # XOR all common layers flat in one tiled pass
    processor = db.TilingProcessor()
    processor.dbu = reference.dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    results = {}
    for number, (layer, datatype) in enumerate(common):
        processor.input(f"a{number}", reference.top_cell().begin_shapes_rec(reference_layers[(layer, datatype)]))
        processor.input(f"b{number}", candidate.top_cell().begin_shapes_rec(candidate_layers[(layer, datatype)]))
        results[(layer, datatype)] = db.Region()
        processor.output(f"o{number}", results[(layer, datatype)])
        processor.queue(f"_output(o{number}, (a{number} ^ b{number}) & _tile, true)")
    start = time.time()
    processor.execute("base layer XOR")
    print(f"layer_compare: XOR on {threads} threads in {tile_um} um tiles took {time.time() - start:.0f} s")

    # Report each layer
    for layer in common:
        region = results[layer].merged()
        count = region.count()
        verdict = "ok" if count == 0 else "MISS"
        print(f"layer_compare: layer {layer[0]}/{layer[1]} {count} differences {verdict}")
        if count:
            misses += 1
            for polygon in list(region.each())[:3]:
                print(f"layer_compare:   at {polygon.bbox().to_dtype(reference.dbu)}")
    if misses:
        fail(f"{misses} layers differ between {reference_path} and {candidate_path}")
    print(f"layer_compare: PASS, {len(common)} base layers identical")


def main():
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyp")
    parser = argparse.ArgumentParser(description="XOR the layers through M1 of two GDS files")
    parser.add_argument("reference", help="GDS to compare against (A0)")
    parser.add_argument("candidate", help="GDS under test, or the output of --plant")
    parser.add_argument("--lyp", default=kit, help="layer properties of the kit")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=40.0, help="tile edge in um")
    parser.add_argument("--plant", choices=["moved", "missing"],
                        help="write a bad copy of the reference as the candidate instead of comparing")
    parser.add_argument("--missing-layer", default="19/0", help="layer that --plant missing deletes")
    args = parser.parse_args()

    if args.plant == "moved":
        plant_moved_cell(args.reference, args.candidate, 0.216)
    elif args.plant == "missing":
        plant_missing_layer(args.reference, args.candidate, args.missing_layer)
    else:
        compare(args.reference, args.candidate, args.lyp, args.threads, args.tile)


if __name__ == "__main__":
    main()
