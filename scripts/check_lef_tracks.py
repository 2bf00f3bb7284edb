#!/usr/bin/env python3
import argparse
import bisect
import glob
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_yield_rules  # noqa: E402

DBU = 1000
EXAMPLES = 5


def to_dbu(value):
    return int(round(float(value) * DBU))


def tech_rules(path):
    # {layer: (width, [(from_width, spacing), ...])} in dbu, spacing rows by rising width
    rules = {}
    text = open(path).read()
    for name, body in re.findall(r"^LAYER (M\d)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
        width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        if not width or not spacing:
            continue
        rows = [(0, to_dbu(spacing.group(1)))]
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+[\d.]+(.*?);", body, re.S)
        if table:
            rows = [(to_dbu(low), to_dbu(value))
                    for low, value in re.findall(r"WIDTH\s+([\d.]+)\s+([\d.]+)", table.group(1))]
        rules[name] = (to_dbu(width.group(1)), sorted(rows))
    return rules


def spacing_for(rows, width):
    required = rows[0][1]
    for low, value in rows:
        if width >= low:
            required = value
    return required


def reserved_centres(track, low, high):
    # centres in dbu of the reserved tracks whose clearance can reach [low, high]
    layer, direction, offset, pitch, width, period = track
    offset, step = to_dbu(offset), to_dbu(pitch) * int(period)
    centre = offset + ((low - offset) // step - 1) * step
    centres = []
    while centre <= high + step:
        centres.append(centre)
        centre += step
    return centres


def read_lef(path, layers=None):
    # size, {pin: [(layer, x1, y1, x2, y2)]} and [(layer, x1, y1, x2, y2, rule_width)] in dbu
    size = None
    pins = defaultdict(list)
    obstructions = []
    pin = None
    in_obs = False
    layer = None
    rule_width = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "SIZE" and size is None:
                size = (to_dbu(words[1]), to_dbu(words[3]))
            elif key == "PIN":
                pin = words[1]
            elif key == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif key == "OBS":
                in_obs = True
            elif key == "END" and len(words) == 1 and in_obs:
                in_obs = False
                layer = None
            elif key == "LAYER":
                layer = words[1]
                rule_width = None
                if "DESIGNRULEWIDTH" in words:
                    rule_width = to_dbu(words[words.index("DESIGNRULEWIDTH") + 1])
            elif key == "RECT":
                values = [word for word in words[1:] if word != ";"]
                if values and values[0] == "MASK":
                    values = values[2:]
                box = tuple(to_dbu(value) for value in values[:4])
                box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
                if in_obs and (layers is None or layer in layers):
                    obstructions.append((layer, *box, rule_width))
                elif pin is not None and not in_obs:
                    pins[pin].append((layer, *box))
    return size, dict(pins), obstructions


def orient_box(box, orient):
    x1, y1, x2, y2 = box
    turned = {
        "N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1),
        "W": (-y2, x1, -y1, x2), "E": (y1, -x2, y2, -x1),
        "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1),
        "FE": (y1, x1, y2, x2), "FW": (-y2, -x2, -y1, -x1),
    }[orient]
    return turned


def read_def_pins(path):
    # die box and {pin: [(layer, x1, y1, x2, y2)]} in the DEF's units, from the head of the file to END PINS
    die = None
    units = DBU
    text = []
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                text.append(line)
    scale = DBU / units
    pins = defaultdict(list)
    for entry in re.split(r"^\s*- ", "".join(text), flags=re.M)[1:]:
        name = entry.split()[0].replace("\\", "")
        for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
            shapes = re.findall(r"\+ LAYER (\S+)(?: \+ MASK \d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not place:
                continue
            origin_x, origin_y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *corners in shapes:
                x1, y1, x2, y2 = orient_box(tuple(int(value) for value in corners), orient)
                pins[name].append((layer, round((origin_x + x1) * scale), round((origin_y + y1) * scale),
                                   round((origin_x + x2) * scale), round((origin_y + y2) * scale)))
    if die is not None:
        die = tuple(round(value * scale) for value in die)
    return die, dict(pins)


def union_area(boxes):
    # area of the union of (x1, y1, x2, y2) boxes, swept along y
    events = sorted({box[1] for box in boxes} | {box[3] for box in boxes})
    starts = defaultdict(list)
    for box in boxes:
        starts[box[1]].append(box)
    active = []
    area = 0
    for low, high in zip(events, events[1:]):
        active = [box for box in active if box[3] > low] + starts.get(low, [])
        spans = sorted((box[0], box[2]) for box in active)
        covered = 0
        reach = None
        for x1, x2 in spans:
            if reach is None or x1 > reach:
                covered += x2 - x1
                reach = x2
            elif x2 > reach:
                covered += x2 - reach
                reach = x2
        area += covered * (high - low)
    return area


def check_tracks(obstructions, tracks, rules, die):
    results = []
    for track in tracks:
        layer, direction = track[0], track[1]
        width, rows = rules[layer]
        clearance = width // 2 + spacing_for(rows, width)
        horizontal = direction == "horizontal"
        # cross axis runs across the tracks, along axis with them
        cross_low, cross_high = (die[1], die[3]) if horizontal else (die[0], die[2])
        along_low, along_high = (die[0], die[2]) if horizontal else (die[1], die[3])
        centres = [centre for centre in reserved_centres(track, cross_low, cross_high)
                   if cross_low <= centre - width // 2 and centre + width // 2 <= cross_high]
        faults = []
        boxes = []
        for shape_layer, x1, y1, x2, y2, rule_width in obstructions:
            if shape_layer != layer:
                continue
            low, high = (y1, y2) if horizontal else (x1, x2)
            start, end = (x1, x2) if horizontal else (y1, y2)
            shape_width = rule_width if rule_width is not None else min(x2 - x1, y2 - y1)
            reach = width // 2 + spacing_for(rows, max(shape_width, width))
            for centre in centres[bisect.bisect_left(centres, low - reach):bisect.bisect_right(centres, high + reach)]:
                if low < centre + reach and high > centre - reach and start < along_high and end > along_low:
                    faults.append(f"{layer} obstruction ({x1 / DBU:.3f}, {y1 / DBU:.3f}) ({x2 / DBU:.3f}, {y2 / DBU:.3f}) "
                                  f"within {reach / DBU:.3f} um of the reserved track at {centre / DBU:.3f}")
                    break
            clipped = (max(start, along_low), max(low, cross_low), min(end, along_high), min(high, cross_high))
            if clipped[0] < clipped[2] and clipped[1] < clipped[3]:
                boxes.append(clipped)
        # the rest of the layer, outside every track's clearance, must be obstructed
        open_bands = []
        for centre in reserved_centres(track, cross_low, cross_high):
            band = (max(centre - clearance, cross_low), min(centre + clearance, cross_high))
            if band[0] < band[1]:
                open_bands.append(band)
        length = along_high - along_low
        target = length * ((cross_high - cross_low) - sum(high - low for low, high in open_bands))
        gaps = [(along_low, low, along_high, high) for low, high in open_bands]
        covered = union_area(boxes + gaps) - length * sum(high - low for low, high in open_bands)
        results.append((layer, len(centres), length, clearance, faults, covered, target,
                        length * (cross_high - cross_low)))
    return results


def check_pins(lef_pins, def_pins):
    faults = []
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"{name}: in the DEF, not in the abstract")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"{name}: in the abstract, not in the DEF")
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_shapes = sorted(set(lef_pins[name]))
        def_shapes = sorted(set(def_pins[name]))
        if lef_shapes == def_shapes:
            continue
        lef_layers = sorted({shape[0] for shape in lef_shapes})
        def_layers = sorted({shape[0] for shape in def_shapes})
        if lef_layers != def_layers:
            faults.append(f"{name}: layer {' '.join(lef_layers)} in the abstract, {' '.join(def_layers)} in the DEF")
        else:
            moved = [shape for shape in lef_shapes if shape not in def_shapes]
            wanted = [shape for shape in def_shapes if shape not in lef_shapes]
            if moved and wanted:
                faults.append(f"{name}: {moved[0][0]} ({moved[0][1] / DBU:.3f}, {moved[0][2] / DBU:.3f}) in the abstract, "
                              f"({wanted[0][1] / DBU:.3f}, {wanted[0][2] / DBU:.3f}) in the DEF")
            else:
                faults.append(f"{name}: {len(lef_shapes)} shapes in the abstract, {len(def_shapes)} in the DEF")
    return faults


def main():
    parser = argparse.ArgumentParser()
    root = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
    parser.add_argument("lef", help="abstract of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed block")
    parser.add_argument("--yield-rules", default=os.path.join(root, "flow", "generated", "yield_rules.tcl"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    rules = tech_rules(glob.glob(os.path.join(args.platform, "lef", "asap7_tech_*.lef"))[0])
    _, tracks = read_yield_rules(args.yield_rules)
    size, lef_pins, obstructions = read_lef(args.lef)
    die, def_pins = read_def_pins(args.def_file)
    failures = 0

    # SIZE
    passed = size is not None and die is not None and size == (die[2] - die[0], die[3] - die[1])
    failures += not passed
    size_text = f"{size[0] / DBU:.3f} x {size[1] / DBU:.3f}" if size else "none"
    die_text = f"{(die[2] - die[0]) / DBU:.3f} x {(die[3] - die[1]) / DBU:.3f}" if die else "none"
    print(f"{'PASS' if passed else 'FAIL'}  size: abstract {size_text} um, DEF die {die_text} um")

    # RESERVED TRACKS
    if not tracks or die is None:
        failures += 1
        print("FAIL  reserved tracks: no track rules or no die area read")
    for layer, count, length, clearance, faults, covered, target, area in check_tracks(obstructions, tracks, rules,
                                                                                       die or (0, 0, 0, 0)):
        share = 100.0 * covered / target if target else 0.0
        passed = count > 0 and not faults and covered == target
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  reserved tracks {layer}: {count} tracks over {length / DBU:.3f} um, "
              f"{len(faults)} obstructions within the clearance ({clearance / DBU:.3f} um from a track's centre), "
              f"{share:.3f}% of the rest obstructed ({100.0 * covered / area if area else 0.0:.1f}% of the layer)")
        for fault in faults[:EXAMPLES]:
            print(f"      {fault}")

    # PINS
    faults = check_pins(lef_pins, def_pins)
    passed = bool(def_pins) and not faults
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'}  pins: {len(lef_pins)} in the abstract, {len(def_pins)} in the DEF, "
          f"{len(faults)} differ in name, layer or position")
    for fault in faults[:EXAMPLES]:
        print(f"      {fault}")

    print(f"{failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
