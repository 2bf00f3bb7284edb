#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_lef_tracks import DBU, read_def_pins, to_dbu  # noqa: E402

COLUMNS = ["edge", "order", "pin", "layer", "x", "y"]
EDGES = ["west", "east", "north", "south"]
EXAMPLES = 5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pins", help="pin order file of the hand-off views")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed block")
    args = parser.parse_args()

    die, def_pins = read_def_pins(args.def_file)
    lines = [line.split() for line in open(args.pins) if line.strip()]
    failures = 0

    # COLUMNS
    header = lines[0] if lines else []
    rows = lines[1:]
    short = [row for row in rows if len(row) != len(COLUMNS)]
    passed = header == COLUMNS and bool(rows) and not short
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'}  columns: {' '.join(header) or 'none'} (want {' '.join(COLUMNS)}), "
          f"{len(rows)} rows, {len(short)} without six fields")
    rows = [row for row in rows if len(row) == len(COLUMNS)]

    # ORDER
    faults = []
    previous = None
    for row in rows:
        edge, order, name, layer, x, y = row
        if edge not in EDGES or not order.isdigit():
            faults.append(f"{name}: edge '{edge}', order '{order}'")
            continue
        key = (EDGES.index(edge), int(order))
        position = -to_dbu(y) if edge in ("west", "east") else to_dbu(x)
        if previous is None or key[0] != previous[0][0]:
            expected = 1
        else:
            expected = previous[0][1] + 1
            if position <= previous[1]:
                faults.append(f"{name}: {edge} {order} does not follow {previous[2]} along the edge")
        if key[1] != expected:
            faults.append(f"{name}: {edge} order {order} where {expected} comes next")
        if previous is not None and key[0] < previous[0][0]:
            faults.append(f"{name}: {edge} after the {EDGES[previous[0][0]]} edge")
        previous = (key, position, name)
    counts = {edge: sum(1 for row in rows if row[0] == edge) for edge in EDGES}
    passed = bool(rows) and not faults
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'}  order: {', '.join(f'{edge} {count}' for edge, count in counts.items())}, "
          f"{len(faults)} out of order")
    for fault in faults[:EXAMPLES]:
        print(f"      {fault}")

    # AGAINST THE DEF
    signal = {name: shapes for name, shapes in def_pins.items() if name not in ("VDD", "VSS")}
    faults = []
    listed = set()
    for edge, order, name, layer, x, y in rows:
        listed.add(name)
        shapes = signal.get(name)
        if not shapes:
            faults.append(f"{name}: not a signal pin of the DEF")
            continue
        centres = [(shape[0], (shape[1] + shape[3]) // 2, (shape[2] + shape[4]) // 2) for shape in shapes]
        if (layer, to_dbu(x), to_dbu(y)) not in centres:
            shape_layer, centre_x, centre_y = centres[0]
            faults.append(f"{name}: {layer} ({x}, {y}) in the list, {shape_layer} "
                          f"({centre_x / DBU:.3f}, {centre_y / DBU:.3f}) in the DEF")
            continue
        left, bottom, right, top = die
        box = shapes[centres.index((layer, to_dbu(x), to_dbu(y)))]
        side = {"west": box[1] <= left, "east": box[3] >= right, "north": box[4] >= top, "south": box[2] <= bottom}
        if not side.get(edge, False):
            faults.append(f"{name}: listed on the {edge} edge, not on it in the DEF")
    for name in sorted(set(signal) - listed):
        faults.append(f"{name}: in the DEF, not in the list")
    passed = bool(signal) and not faults
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'}  DEF: {len(listed)} pins listed, {len(signal)} signal pins in the DEF, "
          f"{len(faults)} differ in name, layer, position or edge")
    for fault in faults[:EXAMPLES]:
        print(f"      {fault}")

    print(f"{failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
