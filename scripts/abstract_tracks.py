#!/usr/bin/env python3
import argparse
import bisect
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_yield_rules  # noqa: E402
from check_lef_tracks import DBU, read_lef, reserved_centres, spacing_for, tech_rules  # noqa: E402

EXAMPLES = 5


def micron(value):
    return f"{value / DBU:.3f}".rstrip("0").rstrip(".")


def strips(track, rules, die):
    # obstruction boxes in dbu between the reserved tracks' clearances
    layer, direction = track[0], track[1]
    width, rows = rules[layer]
    clearance = width // 2 + spacing_for(rows, width)
    horizontal = direction == "horizontal"
    cross_low, cross_high = (die[1], die[3]) if horizontal else (die[0], die[2])
    edges = [cross_low]
    for centre in reserved_centres(track, cross_low, cross_high):
        edges += [centre - clearance, centre + clearance]
    edges.append(cross_high)
    boxes = []
    for low, high in zip(edges[0::2], edges[1::2]):
        low, high = max(low, cross_low), min(high, cross_high)
        if low < high:
            boxes.append((die[0], low, die[2], high) if horizontal else (low, die[1], high, die[3]))
    return boxes


def intrusions(metal, track, rules):
    # real shapes that a wire on a reserved track would be too close to
    layer, direction = track[0], track[1]
    width, rows = rules[layer]
    horizontal = direction == "horizontal"
    shapes = [shape for shape in metal if shape[0] == layer]
    if not shapes:
        return [], []
    low_all = min(shape[2] if horizontal else shape[1] for shape in shapes)
    high_all = max(shape[4] if horizontal else shape[3] for shape in shapes)
    centres = reserved_centres(track, low_all, high_all)
    faults = []
    wide = []
    for _, x1, y1, x2, y2, _ in shapes:
        shape_width = min(x2 - x1, y2 - y1)
        if shape_width > width:
            wide.append((x1, y1, x2, y2))
        reach = width // 2 + spacing_for(rows, max(shape_width, width))
        low, high = (y1, y2) if horizontal else (x1, x2)
        for centre in centres[bisect.bisect_left(centres, low - reach):bisect.bisect_right(centres, high + reach)]:
            if low < centre + reach and high > centre - reach:
                faults.append(f"{layer} ({micron(x1)}, {micron(y1)}) ({micron(x2)}, {micron(y2)}) "
                              f"near the reserved track at {micron(centre)}")
                break
    return faults, wide


def main():
    parser = argparse.ArgumentParser()
    root = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
    parser.add_argument("abstract", help="abstract as written by the router")
    parser.add_argument("--metal", required=True, help="abstract written without bloating, for the real M6 and M7 shapes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--yield-rules", default=os.path.join(root, "flow", "generated", "yield_rules.tcl"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    rules = tech_rules(glob.glob(os.path.join(args.platform, "lef", "asap7_tech_*.lef"))[0])
    _, tracks = read_yield_rules(args.yield_rules)
    layers = {track[0] for track in tracks}
    if not tracks:
        sys.exit("abstract_tracks: no reserved tracks in the yield rules")
    size, _, _ = read_lef(args.abstract)
    _, _, metal = read_lef(args.metal, layers)
    if size is None:
        sys.exit(f"abstract_tracks: no SIZE in {args.abstract}")
    die = (0, 0, size[0], size[1])

    # REAL METAL
    # A shape inside a track's clearance would be hidden by the gap, so the
    # abstract is not written at all.
    groups = []
    failed = False
    for track in tracks:
        faults, wide = intrusions(metal, track, rules)
        layer = track[0]
        count = sum(1 for shape in metal if shape[0] == layer)
        print(f"abstract_tracks: {layer} {count} shapes, {len(wide)} wider than a track, "
              f"{len(faults)} within a reserved track's clearance")
        for fault in faults[:EXAMPLES]:
            print(f"      {fault}")
        failed = failed or bool(faults) or count == 0
        groups.append((layer, rules[layer][0], strips(track, rules, die), wide))
    if failed:
        sys.exit("abstract_tracks: real metal would be hidden or none was read, no abstract written")

    # OBSTRUCTIONS
    # The strips get the layer's own width as their design rule width, so the
    # chip keeps only minimum spacing to them. The wide shapes are added as
    # they are, so their wider spacing still holds at the block's edge.
    lines = []
    for layer, width, boxes, wide in groups:
        lines.append(f"    LAYER {layer} DESIGNRULEWIDTH {micron(width)} ;\n")
        lines += [f"     RECT  {' '.join(micron(value) for value in box)} ;\n" for box in boxes]
        if wide:
            lines.append(f"    LAYER {layer} ;\n")
            lines += [f"     RECT  {' '.join(micron(value) for value in box)} ;\n" for box in wide]

    written = []
    in_obs = False
    skipping = False
    replaced = False
    for line in open(args.abstract):
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words == ["END"]:
            written += lines
            in_obs = False
            skipping = False
            replaced = True
        elif in_obs and words[:1] == ["LAYER"]:
            skipping = words[1] in layers
        if in_obs and skipping:
            continue
        written.append(line)
    if not replaced:
        sys.exit(f"abstract_tracks: no OBS section in {args.abstract}")
    with open(args.out, "w") as handle:
        handle.writelines(written)
    for layer, width, boxes, wide in groups:
        print(f"abstract_tracks: {layer} {len(boxes)} strips between the reserved tracks, {len(wide)} wide shapes")


if __name__ == "__main__":
    main()
