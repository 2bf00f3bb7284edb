#!/usr/bin/env python3
import argparse
import re
import sys

PITCH = 50.0
LAYER = "M9"
RAILS = ("VDD", "VSS")


def straps(def_path, layer):
    # {net: [(x, y_low, y_high)]} of the vertical stripes on the layer
    text = open(def_path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    found = {}
    for body in re.findall(r"^\s*- (.*?);\s*$", section, re.M | re.S):
        net = body.split()[0]
        for x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) %s \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)" % layer, body):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 == x2:
                low, high = sorted((int(y1), int(y2)))
                found.setdefault(net, []).append((int(x1) / dbu, low / dbu, high / dbu))
    return found


def points(stripes, start_x, start_y):
    # One point every PITCH in both directions, each on the nearest stripe of the rail
    left = min(x for x, _, _ in stripes)
    right = max(x for x, _, _ in stripes)
    bottom = min(low for _, low, _ in stripes)
    top = max(high for _, _, high in stripes)
    chosen = []
    x = left + start_x
    while x <= right + PITCH / 2:
        stripe = min(stripes, key=lambda entry: abs(entry[0] - x))
        y = bottom + start_y
        while y <= top:
            if stripe[1] <= y <= stripe[2]:
                chosen.append((stripe[0], round(y, 3)))
            y += PITCH
        # The next column counts from the strap taken, so the columns stay a pitch apart
        x = stripe[0] + PITCH
    return sorted(set(chosen))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF with the power grid")
    args = parser.parse_args()

    found = straps(args.layout, LAYER)
    missing = [rail for rail in RAILS if not found.get(rail)]
    if missing:
        sys.exit(f"power_sources: no {LAYER} straps on {' '.join(missing)}")

    # The two rails' points interleave, half a pitch apart across the straps
    for index, rail in enumerate(RAILS):
        chosen = points(found[rail], PITCH / 2 * (index + 1), PITCH / 2)
        entries = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in chosen)
        print(f"sources.{rail} = [{entries}]")


if __name__ == "__main__":
    main()
