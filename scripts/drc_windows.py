#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

import klayout.db as db

# The drc check cuts the die into a grid of windows and runs the deck on a
# draw of them, one GDS each. A window's GDS holds every shape that touches
# the window and a margin round it, whole, so straps and rails reach far
# beyond it, and the nearest tap cell, which may lie outside. A window is
# the grid cell, grown by the margin, that meets the most of the layers'
# extents, and of those the one that overlaps them most. A window over a
# memory can hold nothing but its tap; it takes the best cell that no other
# window of the draw has taken.
COLUMNS = 31
ROWS = 20
MARGIN = 0.6


def candidates(path, die):
    pitch_x = die[0] / COLUMNS
    pitch_y = die[1] / ROWS
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = [top.bbox_per_layer(layer).to_dtype(layout.dbu) for layer in layout.layer_indexes()]
    boxes = [box for box in boxes if not box.empty() and box.width() < die[0] / 2]
    if not boxes:
        return []
    centre = boxes[0]
    for box in boxes[1:]:
        centre = centre + box
    centre = centre.center()
    ranked = []
    for column in range(COLUMNS):
        for row in range(ROWS):
            cell = db.DBox(column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y)
            zone = cell.enlarged(MARGIN, MARGIN)
            met = [box & zone for box in boxes if box.overlaps(zone)]
            distance = (cell.center() - centre).length()
            ranked.append(((len(met), sum(part.area() for part in met), -distance), (column, row)))
    ranked.sort(reverse=True)
    return [window for _, window in ranked]


def wire_cells(def_path, nets_path, die):
    """Grid cells that the routing of the listed nets passes through."""
    names = set(open(nets_path).read().split())
    pitch_x = die[0] / COLUMNS
    pitch_y = die[1] / ROWS
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    found = set()
    cells = set()
    for entry in re.findall(r"^    - (\S+)([^;]*);", text[start:text.index("\nEND NETS", start)], re.M):
        name, body = entry
        if name not in names:
            continue
        found.add(name)
        body = re.sub(r"RECT \([^)]*\)", "", body)
        for statement in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
            previous = None
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", statement):
                x = previous[0] if x == "*" else int(x) / units
                y = previous[1] if y == "*" else int(y) / units
                points = [(x, y)]
                if previous:
                    steps = int(max(abs(x - previous[0]) / pitch_x, abs(y - previous[1]) / pitch_y) * 4) + 1
                    points = [(previous[0] + (x - previous[0]) * k / steps, previous[1] + (y - previous[1]) * k / steps)
                              for k in range(steps + 1)]
                for px, py in points:
                    cells.add((min(int(px / pitch_x), COLUMNS - 1), min(int(py / pitch_y), ROWS - 1)))
                previous = (x, y)
    missing = names - found
    if missing:
        sys.exit(f"drc windows: nets not in {def_path}: {' '.join(sorted(missing))}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--die", nargs=2, type=float, default=(307.8, 193.86))
    parser.add_argument("--wires", nargs=2, metavar=("DEF", "NETS"),
                        help="a DEF and a list of nets, whose wires' windows are looked for in the draws")
    args = parser.parse_args()
    changed = wire_cells(args.wires[0], args.wires[1], args.die) if args.wires else set()

    covered = set()
    for folder in args.folders:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            sys.exit(f"drc windows: no window GDS in {folder}")
        ranked = {}
        for path in paths:
            ranked[path] = candidates(path, args.die)
            if not ranked[path]:
                sys.exit(f"drc windows: no shapes in {path}")
        windows = {}
        # Windows with a clear first choice go first
        for path in sorted(paths, key=lambda path: ranked[path][0] in [ranked[other][0] for other in paths
                                                                          if other != path]):
            window = next(window for window in ranked[path] if window not in windows.values())
            windows[path] = window
        guessed = sum(1 for path in paths if windows[path] != ranked[path][0])
        covered |= set(windows.values())
        print(f"{folder}: {len(set(windows.values()))} windows, {guessed} placed by their tap alone")
        if changed:
            held = sorted(changed & set(windows.values()))
            print(f"  windows with the listed nets' wires: {len(held)} of {len(changed)} {held}")
    print(f"together: {len(covered)} of {COLUMNS * ROWS} windows")
    if changed:
        print(f"  windows with the listed nets' wires, together: {len(changed & covered)} of {len(changed)}; "
              f"not judged: {sorted(changed - covered)}")


if __name__ == "__main__":
    main()
