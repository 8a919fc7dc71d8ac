#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of one block.

usage: compare_layers.py A.gds B.gds LAYER_PROPERTIES.lyp

A layer differs where the top cell's own shapes on it differ, where a cell
that both files define differs on it, or where an instance that only one
file places has shapes on it. Exit 1 when any layer below M1 differs, or
when a file cannot be read.
"""
import re
import sys
from collections import Counter

import klayout.db as db

METAL = re.compile(r"^(M[1-9]|V[0-9])$")


def layer_names(path):
    names = {}
    with open(path) as handle:
        for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\w+)\s*</name>", handle.read()):
            layer, datatype, name, purpose = match.groups()
            names[(int(layer), int(datatype))] = (name, purpose)
    if not names:
        sys.exit(f"layers: no layer names in {path}")
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"layers: {path} has {len(tops)} top cells")
    return layout, tops[0]


def own_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found = Counter(shape.to_s() for shape in cell.shapes(index).each())
        if found:
            shapes[(info.layer, info.datatype)] = found
    return shapes


def instances(cell):
    found = Counter()
    for inst in cell.each_inst():
        found[f"{inst.cell.name} {inst.dcplx_trans} {inst.a} {inst.b} {inst.na} {inst.nb}"] += 1
    return found


def cell_layers(layout, name):
    cell = layout.cell(name)
    return {(layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes() if not cell.bbox_per_layer(index).empty()}


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    names = layer_names(sys.argv[3])
    (layout_a, top_a), (layout_b, top_b) = read(sys.argv[1]), read(sys.argv[2])
    if layout_a.dbu != layout_b.dbu:
        sys.exit("layers: the files use different database units")

    changed = Counter()
    shapes_a, shapes_b = own_shapes(layout_a, top_a), own_shapes(layout_b, top_b)
    for key in set(shapes_a) | set(shapes_b):
        difference = (shapes_a.get(key, Counter()) - shapes_b.get(key, Counter())) + \
                     (shapes_b.get(key, Counter()) - shapes_a.get(key, Counter()))
        if difference:
            changed[key] += sum(difference.values())

    places_a, places_b = instances(top_a), instances(top_b)
    moved = (places_a - places_b) + (places_b - places_a)
    for entry, count in moved.items():
        name = entry.split()[0]
        layout = layout_a if layout_a.has_cell(name) else layout_b
        for key in cell_layers(layout, name):
            changed[key] += count

    defined_a = {cell.name for cell in layout_a.each_cell() if cell.cell_index() != top_a.cell_index()}
    defined_b = {cell.name for cell in layout_b.each_cell() if cell.cell_index() != top_b.cell_index()}
    redefined = 0
    for name in sorted(defined_a & defined_b):
        cell_a, cell_b = layout_a.cell(name), layout_b.cell(name)
        if own_shapes(layout_a, cell_a) != own_shapes(layout_b, cell_b) or instances(cell_a) != instances(cell_b):
            redefined += 1
            for key in cell_layers(layout_a, name) | cell_layers(layout_b, name):
                changed[key] += 1

    print(f"layers: top {top_a.name}, {sum(places_a.values())} and {sum(places_b.values())} instances, "
          f"{sum(moved.values())} placed in one file only, {redefined} cells defined differently")
    masks = set()
    base = set()
    for key in sorted(changed):
        name, purpose = names.get(key, (f"{key[0]}/{key[1]}", "unnamed"))
        print(f"layers:   {name:<7} {purpose:<9} {key[0]:3d}/{key[1]:<3d} {changed[key]:8d} shapes or instances differ")
        if METAL.match(name):
            masks.add(name)
        else:
            base.add(name)
    metal_order = sorted(masks, key=lambda layer: int(layer[1:]) * 2 + (layer[0] == "V"))
    print(f"layers: metal and via layers that differ: {' '.join(metal_order) or 'none'}")
    print(f"layers: other layers that differ: {' '.join(sorted(base)) or 'none'}")
    if base:
        print("layers: FAIL, the files differ below the metal stack")
        sys.exit(1)
    print(f"layers: PASS, a metal-only difference of {len(metal_order)} mask layers")


if __name__ == "__main__":
    main()
