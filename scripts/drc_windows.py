#!/usr/bin/env python3
import argparse
import glob
import os
import sys

import klayout.db as db

# The drc check cuts the die into a grid of windows and runs the deck on a
# draw of them, one GDS each. A window's GDS holds every shape that touches
# the window and a margin round it, whole, so straps and rails reach far
# beyond it. The window is the grid cell, grown by the margin, that meets the
# most of the layers' extents, and of those the one that overlaps them most.
COLUMNS = 31
ROWS = 20
MARGIN = 1.0


def window_index(path, die):
    pitch_x = die[0] / COLUMNS
    pitch_y = die[1] / ROWS
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = [top.bbox_per_layer(layer).to_dtype(layout.dbu) for layer in layout.layer_indexes()]
    boxes = [box for box in boxes if not box.empty() and box.width() < die[0] / 2]
    if not boxes:
        return None
    best = None
    for column in range(COLUMNS):
        for row in range(ROWS):
            cell = db.DBox(column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y)
            zone = cell.enlarged(MARGIN, MARGIN)
            met = [box & zone for box in boxes if box.overlaps(zone)]
            score = (len(met), sum(part.area() for part in met))
            if best is None or score > best[0]:
                best = (score, (column, row))
    return best[1]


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
        windows = set()
        for path in paths:
            index = window_index(path, args.die)
            if index is None:
                sys.exit(f"drc windows: no shapes in {path}")
            windows.add(index)
        if len(windows) != len(paths):
            sys.exit(f"drc windows: {len(paths)} GDS files in {folder} give {len(windows)} windows")
        covered |= windows
        print(f"{folder}: {len(windows)} windows")
    print(f"together: {len(covered)} of {COLUMNS * ROWS} windows")


if __name__ == "__main__":
    main()
