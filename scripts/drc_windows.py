#!/usr/bin/env python3
import argparse
import glob
import os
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--die", nargs=2, type=float, default=(307.8, 193.86))
    args = parser.parse_args()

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
    print(f"together: {len(covered)} of {COLUMNS * ROWS} windows")


if __name__ == "__main__":
    main()
