#!/usr/bin/env python3
# Layer comparison of two GDS files

import argparse
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# Front-end layers of the kit, everything drawn below Metal1. The kit's layer properties list them
# in this order ahead of Metal1, which is checked at run time.
BASE_LAYERS = ("Substrate", "Activ", "GatPoly", "PolyRes", "NWell", "nBuLay", "PWell", "pSD", "nSD", "SalBlock",
               "ThickGateOx", "Cont")
MAP_KEYWORDS = ("NAME", "COMP", "DIEAREA")
THREADS = 4


class InputError(Exception):
    pass


def log(text):
    print("gds_layers: " + text, flush=True)


# Name every layer and datatype from the kit's layer properties
def read_properties(path):
    names = {}
    order = []
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if not name or not source or "*" in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        names[(int(layer), int(datatype))] = name
        order.append(name.split(".")[0])
    if "Metal1" not in order:
        raise InputError("%s names no Metal1" % path)
    below = []
    for name in order[:order.index("Metal1")]:
        if name not in below:
            below.append(name)
    if tuple(below) != BASE_LAYERS:
        raise InputError("%s puts %s below Metal1, the script expects %s"
                         % (path, " ".join(below), " ".join(BASE_LAYERS)))
    return names


# Take the routing layers from the platform's layer map, and check them against the properties
def read_metal_layers(path, names):
    metals = set()
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] in MAP_KEYWORDS:
            continue
        if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
            raise InputError("%s line %d cannot be parsed" % (path, number))
        named = names.get((int(words[2]), int(words[3])), "")
        if named.split(".")[0] != words[0]:
            raise InputError("%s maps %s to %s/%s, which the layer properties call %s"
                             % (path, words[0], words[2], words[3], named or "nothing"))
        metals.add(words[0])
    if not metals:
        raise InputError("%s maps no routing layer" % path)
    return metals


def read_layout(path):
    began = time.time()
    layout = db.Layout()
    layout.read(path)
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise InputError("%s has %d top cells" % (path, len(tops)))
    log("read %s: top cell %s, %d cells, %d instances in the top, %.1f s"
        % (path, tops[0].name, layout.cells(), tops[0].child_instances(), time.time() - began))
    return layout, tops[0]


def shape_key(shape):
    if shape.is_box():
        return "box " + str(shape.box)
    if shape.is_path():
        return "path " + str(shape.path)
    if shape.is_text():
        return "text " + str(shape.text)
    if shape.is_polygon() or shape.is_simple_polygon():
        return "polygon " + str(shape.polygon)
    return str(shape)


# Name the child cell and keep the transformation and array of each instance
def instance_keys(layout, cell):
    names = {}
    keys = []
    for instance in cell.each_inst():
        index = instance.cell_index
        if index not in names:
            names[index] = layout.cell(index).name
        text = str(instance.cell_inst)
        if not text.startswith("#%d " % index):
            raise InputError("unexpected instance %s in %s" % (text, cell.name))
        keys.append((names[index], text.partition(" ")[2]))
    return keys


def cell_shapes(layout, cell, layers):
    return {key: Counter(shape_key(shape) for shape in cell.shapes(layers[key]).each()) for key in layers}


# Find the layers on which a cell of the same name differs between the files, below the top
def differing_cell_layers(start, final):
    (layout_a, top_a, layers_a), (layout_b, top_b, layers_b) = start, final
    found = {}
    for cell_a in layout_a.each_cell():
        cell_b = layout_b.cell(cell_a.name)
        if cell_a.cell_index() == top_a.cell_index() or cell_b is None or cell_b.cell_index() == top_b.cell_index():
            continue
        shapes_a = cell_shapes(layout_a, cell_a, layers_a)
        shapes_b = cell_shapes(layout_b, cell_b, layers_b)
        layers = {key for key in layers_a if shapes_a[key] != shapes_b[key]}
        if Counter(instance_keys(layout_a, cell_a)) != Counter(instance_keys(layout_b, cell_b)):
            layers |= {key for key in layers_a if not cell_a.bbox(layers_a[key]).empty()
                       or not cell_b.bbox(layers_b[key]).empty()}
        if layers:
            found[cell_a.name] = layers
    return found


# Collect, per layer, the boxes of the top's instances and shapes that only one file holds
def difference_windows(side, keys, other_keys, other_shapes, windows):
    layout, top, layers = side
    spare = Counter(other_keys)
    extra = 0
    for instance, key in zip(top.each_inst(), keys):
        if spare[key]:
            spare[key] -= 1
            continue
        extra += 1
        for layer_key, index in layers.items():
            box = instance.bbox(index)
            if not box.empty():
                windows[layer_key].insert(box.enlarged(1, 1))
    for layer_key, index in layers.items():
        spare = Counter(other_shapes[layer_key])
        for shape in top.shapes(index).each():
            key = shape_key(shape)
            if spare[key]:
                spare[key] -= 1
                continue
            extra += 1
            windows[layer_key].insert(shape.bbox().enlarged(1, 1))
    return extra


def texts_in(top, index, window):
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    if window is not None:
        iterator.region = window
    texts = db.Texts(iterator)
    if window is not None:
        texts = texts.interacting(window)
    return Counter(str(text) for text in texts.each())


# XOR one layer, flat inside the window or hierarchical over the whole die, and count the differing texts
def compare_layer(start, final, key, window, store):
    (_, top_a, layers_a), (_, top_b, layers_b) = start, final
    if window is None:
        region_a = db.Region(top_a.begin_shapes_rec(layers_a[key]), store)
        region_b = db.Region(top_b.begin_shapes_rec(layers_b[key]), store)
        difference = (region_a ^ region_b).dup()
        difference.flatten()
    else:
        regions = []
        for top, layers in ((top_a, layers_a), (top_b, layers_b)):
            iterator = top.begin_shapes_rec(layers[key])
            iterator.region = window
            regions.append(db.Region(iterator) & window)
        difference = regions[0] ^ regions[1]
    difference.merge()
    texts_a = texts_in(top_a, layers_a[key], window)
    texts_b = texts_in(top_b, layers_b[key], window)
    texts = sum(((texts_a - texts_b) + (texts_b - texts_a)).values())
    return difference.count() + texts, difference.area()


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer and fail where a base "
                                     "layer differs")
    parser.add_argument("start", help="GDS before the change")
    parser.add_argument("final", help="GDS after the change")
    parser.add_argument("--map", required=True, help="the platform's layer map")
    parser.add_argument("--properties", required=True, help="the kit's layer properties")
    args = parser.parse_args()
    began = time.time()

    # Read the layer names and both layouts
    try:
        names = read_properties(args.properties)
        metals = read_metal_layers(args.map, names)
        layout_a, top_a = read_layout(args.start)
        layout_b, top_b = read_layout(args.final)
    except (OSError, RuntimeError, ElementTree.ParseError, InputError) as error:
        log("FAIL cannot read the inputs: %s" % error)
        return 1
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        log("FAIL database units differ: %g and %g um" % (layout_a.dbu, layout_b.dbu))
        return 1
    log("base layers %s, metal and via layers %s" % (" ".join(BASE_LAYERS), " ".join(sorted(metals))))

    # Give both layouts the same layer list
    layer_keys = sorted({(info.layer, info.datatype) for layout in (layout_a, layout_b)
                         for info in (layout.get_info(index) for index in layout.layer_indexes())})
    start = (layout_a, top_a, {key: layout_a.layer(*key) for key in layer_keys})
    final = (layout_b, top_b, {key: layout_b.layer(*key) for key in layer_keys})

    # Find what differs in the hierarchy
    try:
        cells = differing_cell_layers(start, final)
        keys_a = instance_keys(layout_a, top_a)
        keys_b = instance_keys(layout_b, top_b)
    except InputError as error:
        log("FAIL %s" % error)
        return 1
    whole = set()
    for name, layers in sorted(cells.items()):
        log("cell %s differs on %s" % (name, " ".join("%d/%d" % key for key in sorted(layers))))
        whole |= layers
    shapes_a = {key: [shape_key(shape) for shape in top_a.shapes(index).each()] for key, index in start[2].items()}
    shapes_b = {key: [shape_key(shape) for shape in top_b.shapes(index).each()] for key, index in final[2].items()}
    windows = {key: db.Region() for key in layer_keys}
    only_a = difference_windows(start, keys_a, keys_b, shapes_b, windows)
    only_b = difference_windows(final, keys_b, keys_a, shapes_a, windows)
    log("top cell: %d instances and shapes only in the start, %d only in the final, %d library cells differ, %.1f s"
        % (only_a, only_b, len(cells), time.time() - began))

    # XOR each layer only inside the boxes of what differs. The same cells at the same places draw the
    # same shapes in both files, so the XOR is empty outside them. A layer on which a library cell
    # differs is compared over the whole die.
    store = db.DeepShapeStore()
    store.threads = THREADS
    rows = []
    for key in layer_keys:
        name = names.get(key, "unnamed")
        family = name.split(".")[0]
        kind = "base" if family in BASE_LAYERS else "metal" if family in metals else "other"
        window = None if key in whole else windows[key].merged()
        if window is not None and window.is_empty():
            rows.append((key, name, kind, 0, 0.0))
            continue
        started = time.time()
        count, area = compare_layer(start, final, key, window, store)
        area_um2 = area * layout_a.dbu ** 2
        log("layer %d/%d %s: %d differing, %.3f um2, %s, %.1f s" % (
            key[0], key[1], name, count, area_um2,
            "whole die" if window is None else "%d windows" % window.count(), time.time() - started))
        rows.append((key, name, kind, count, area_um2))

    # Tabulate and judge. Marker, boundary and text layers outside the routing map fail as well, because
    # only the cells draw them.
    print()
    print("%-8s %-24s %-6s %10s %14s" % ("layer", "name", "kind", "differing", "area_um2"))
    for key, name, kind, count, area_um2 in rows:
        print("%-8s %-24s %-6s %10d %14.3f" % ("%d/%d" % key, name, kind, count, area_um2))
    print()
    failed = [row for row in rows if row[3] and row[2] != "metal"]
    changed = [row[1] for row in rows if row[3] and row[2] == "metal"]
    log("%.1f s in all" % (time.time() - began))
    if failed:
        for kind in ("base", "other"):
            layers = [row[1] for row in failed if row[2] == kind]
            if layers:
                log("FAIL %s layers differ: %s" % (kind, " ".join(layers)))
        return 1
    log("PASS only metal and via layers differ: %s" % (" ".join(changed) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
