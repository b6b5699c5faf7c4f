#!/usr/bin/env python3
# ==============================================================================
# compare_gds_layers.py
# Layer-by-layer comparison of an ECO's GDS with its release's
# ==============================================================================

import argparse
import os
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# Layers that a metal-only change may alter, in every datatype
METAL_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5")

# Purposes of the kit's datatypes that make a mask. Pin, text and
# recognition datatypes only mark shapes for the tools.
MASK_PURPOSES = ("drawing", "filler", "slit", "mask")

KIT_LAYERS = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

results = []


def item(passed, name, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

def kit_layers(path):
    """The kit's name of each layer and datatype, such as Metal1.drawing."""
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.strip().split("@")[0].split("/")
        names[(int(layer), int(datatype))] = name.strip()
    if not names:
        raise ValueError(f"{path}: no layer names")
    return names


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def layer_index(layout, number, datatype):
    """The layout's index of a layer, an empty one where it has none."""
    info = db.LayerInfo(number, datatype)
    index = layout.find_layer(info)
    return layout.layer(info) if index is None else index


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def xor_layers(release, eco, layers, threads, tile):
    """The XOR of every layer, the whole hierarchy flattened one tile at a time."""
    release_layout, release_top = release
    eco_layout, eco_top = eco
    processor = db.TilingProcessor()
    processor.dbu = release_layout.dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    differences = {}
    for number, (layer, datatype) in enumerate(layers):
        processor.input(f"release{number}", release_layout, release_top.cell_index(),
                        layer_index(release_layout, layer, datatype))
        processor.input(f"eco{number}", eco_layout, eco_top.cell_index(), layer_index(eco_layout, layer, datatype))
        differences[(layer, datatype)] = db.Region()
        processor.output(f"difference{number}", differences[(layer, datatype)])
        processor.queue(f"_output(difference{number}, release{number} ^ eco{number})")
    processor.execute("compare layers")
    return {layer: region.merged() for layer, region in differences.items()}


def labelled_layers(layout):
    """Layers on which some cell holds a label."""
    found = set()
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            if index not in found and next(iter(cell.shapes(index).each(db.Shapes.STexts)), None) is not None:
                found.add(index)
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in found}


def texts(layout, top, number, datatype):
    """Labels of a layer, flattened, each with its string, position, size and
    alignment. The layout library lists them in one string, since a million
    labels taken one by one in Python take half a minute."""
    shapes = top.begin_shapes_rec(layer_index(layout, number, datatype))
    shapes.shape_flags = db.Shapes.STexts
    labels = db.Texts(shapes)
    count = labels.count()
    return Counter(labels.to_s(count + 1).split(";")) if count else Counter()


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="the release's GDS")
    parser.add_argument("--eco", required=True, help="the ECO's GDS")
    parser.add_argument("--layers", default=KIT_LAYERS, help="the kit's layer properties")
    parser.add_argument("--list", required=True, help="table of every layer written here")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile edge in microns")
    arguments = parser.parse_args()
    start = time.time()

    # Two writes of one DEF differ in their date records, so the files are
    # compared by their shapes, never by their bytes.
    try:
        names = kit_layers(arguments.layers)
        release = read_gds(arguments.release)
        eco = read_gds(arguments.eco)
    except (ValueError, OSError, RuntimeError, ElementTree.ParseError) as error:
        item(False, "gds_read", str(error))
        print("gds: 0 passed, 1 failed")
        sys.exit(1)
    read_seconds = time.time() - start

    release_layout, release_top = release
    eco_layout, eco_top = eco
    item(release_top.name == eco_top.name and release_layout.dbu == eco_layout.dbu, "top_cell",
         f"{release_top.name} and {eco_top.name}, database units {release_layout.dbu} and {eco_layout.dbu} um")

    layers = sorted({(info.layer, info.datatype) for layout in (release_layout, eco_layout)
                     for info in (layout.get_info(index) for index in layout.layer_indexes())})
    differences = xor_layers(release, eco, layers, arguments.threads, arguments.tile)

    labelled = labelled_layers(release_layout) | labelled_layers(eco_layout)
    rows = []
    for layer, datatype in layers:
        name = names.get((layer, datatype), "unnamed")
        region = differences[(layer, datatype)]
        release_texts, eco_texts = Counter(), Counter()
        if (layer, datatype) in labelled:
            release_texts = texts(release_layout, release_top, layer, datatype)
            eco_texts = texts(eco_layout, eco_top, layer, datatype)
        text_changes = sum(((release_texts - eco_texts) + (eco_texts - release_texts)).values())
        area = region.area() * eco_layout.dbu ** 2
        changed = not region.is_empty() or text_changes > 0
        metal = name.split(".")[0] in METAL_LAYERS
        detail = (f"changed, XOR {area:.3f} um2 in {region.count()} polygons" if changed else "unchanged")
        if text_changes or release_texts:
            detail += f", {text_changes} of {sum(release_texts.values())} labels changed"
        if changed:
            detail += ", may change" if metal else ", frozen"
        item(not changed or metal, f"{name} {layer}/{datatype}", detail)
        rows.append((name, f"{layer}/{datatype}", "changed" if changed else "unchanged",
                     "may change" if metal else "frozen", f"{area:.3f}", str(region.count()), str(text_changes)))

    with open(arguments.list, "w") as table:
        table.write("\t".join(("layer", "gds", "state", "rule", "xor_um2", "xor_polygons", "labels_changed")) + "\n")
        for row in rows:
            table.write("\t".join(row) + "\n")

    changed = [row for row in rows if row[2] == "changed"]
    masks = list(dict.fromkeys(row[0].split(".")[0] for row in changed
                               if row[0].split(".")[-1] in MASK_PURPOSES))
    masks.sort(key=lambda mask: METAL_LAYERS.index(mask) if mask in METAL_LAYERS else len(METAL_LAYERS))
    marks = [row[0] for row in changed if row[0].split(".")[-1] not in MASK_PURPOSES]
    frozen = [row[0] for row in changed if row[3] == "frozen"]
    print(f"gds: mask layers changed: {' '.join(masks) or 'none'}")
    print(f"gds: other datatypes changed: {' '.join(marks) or 'none'}")
    print(f"gds: frozen layers changed: {' '.join(frozen) or 'none'}")
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"gds: {len(layers)} layers compared in {time.time() - start:.0f} s ({read_seconds:.0f} s reading), "
          f"{arguments.threads} threads, {arguments.tile:.0f} um tiles, peak memory {peak:.0f} MB")
    passed = sum(results)
    print(f"gds: {passed} passed, {len(results) - passed} failed")
    sys.exit(0 if passed == len(results) else 1)


if __name__ == "__main__":
    main()
