#!/usr/bin/env python3
"""Layers on which two GDS files of one block differ, from the top cell's own
shapes and its instances (cells and vias), each instance counted on every
layer that its cell draws on."""
import argparse
import os
import re
import sys
from collections import Counter

import klayout.db as db


def contents(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"gds_layers: no top cell in {path}")
    names = {index: f"{info.layer}/{info.datatype}" for index, info in
             ((index, layout.get_info(index)) for index in layout.layer_indexes())}
    shapes = {}
    for index, name in names.items():
        shapes[name] = Counter(str(shape) for shape in top.shapes(index).each())
    cell_layers = {}
    for cell in layout.each_cell():
        cell_layers[cell.name] = {name for index, name in names.items()
                                  if not cell.bbox_per_layer(index).empty()}
    instances = Counter((instance.cell.name, str(instance.trans)) for instance in top.each_inst())
    return top.name, shapes, instances, cell_layers


def layer_names():
    """Names of the kit's GDS layers, from the platform's KLayout layer properties."""
    path = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout", "asap7.lyp")
    if not os.path.isfile(path):
        sys.exit(f"gds_layers: no layer properties {path}")
    text = open(path).read()
    return {source: name.split()[-2] for name, source in
            re.findall(r"<name>\s*\d+\s*/\s*\d+\s+(.*?)</name>\s*<source>(\d+/\d+)@", text)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    args = parser.parse_args()
    names = layer_names()
    start_top, start_shapes, start_instances, start_layers = contents(args.start)
    final_top, final_shapes, final_instances, final_layers = contents(args.final)
    if start_top != final_top:
        sys.exit(f"gds_layers: top cells {start_top} and {final_top} differ")
    changed = Counter()
    for layer in set(start_shapes) | set(final_shapes):
        before, after = start_shapes.get(layer, Counter()), final_shapes.get(layer, Counter())
        changed[layer] += sum(((before - after) + (after - before)).values())
    moved = (start_instances - final_instances) + (final_instances - start_instances)
    by_cell = Counter()
    for (cell, _), count in moved.items():
        by_cell[cell] += count
        for layer in start_layers.get(cell, set()) | final_layers.get(cell, set()):
            changed[layer] += count
    layers = sorted(set(start_shapes) | set(final_shapes), key=lambda name: tuple(map(int, name.split("/"))))
    for layer in layers:
        print(f"{'DIFF' if changed[layer] else 'same'}  {layer} {names.get(layer, '')}: {changed[layer]} shapes or "
              f"instances differ")
    for cell, count in sorted(by_cell.items()):
        print(f"      instances of {cell} differ: {count}")
    differ = [f"{names.get(layer, layer)}" for layer in layers if changed[layer]]
    print(f"{len(differ)} of {len(layers)} layers differ: {' '.join(differ)}")


if __name__ == "__main__":
    main()
