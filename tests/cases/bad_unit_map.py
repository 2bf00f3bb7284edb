#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from unit_map import read_plan  # noqa: E402

# Two copies of a placed layout. In the first, every cell of the mixer is
# drawn into the first box of its region, keeping the cells' order; in the
# second, those cells stand 150 um further east, in the towers. The unit map
# must pass the mixer on the first and fail it on the second.
UNIT = "u_nco_mixer."
REGION = "mixer"
SHIFT = 150.0
MARGIN = 1.0

source, plan, inside_path, outside_path = sys.argv[1:5]
regions, _towers, _core = read_plan(plan)
left, bottom, right, top = regions[REGION][1][0]
text = open(source).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
placed = re.compile(r"^(\s*- (\S+) \S+ .*?\+ PLACED \( )(-?\d+) (-?\d+)( \).*)$")

places = []
for line in text.split("\n"):
    match = placed.match(line)
    if match and match.group(2).replace("\\", "").startswith(UNIT):
        places.append((int(match.group(3)), int(match.group(4))))
if not places:
    sys.exit(f"bad_unit_map: no placed cell of {UNIT} in {source}")
low_x = min(x for x, _ in places)
high_x = max(x for x, _ in places)
low_y = min(y for _, y in places)
high_y = max(y for _, y in places)


def scaled(value, low, high, start, stop):
    start += MARGIN
    stop -= MARGIN
    return round((start + (value - low) / max(1, high - low) * (stop - start)) * dbu)


def write(path, shift):
    lines = []
    for line in text.split("\n"):
        match = placed.match(line)
        if match and match.group(2).replace("\\", "").startswith(UNIT):
            x = scaled(int(match.group(3)), low_x, high_x, left, right) + round(shift * dbu)
            y = scaled(int(match.group(4)), low_y, high_y, bottom, top)
            line = f"{match.group(1)}{x} {y}{match.group(5)}"
        lines.append(line)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


write(inside_path, 0.0)
write(outside_path, SHIFT)
print(f"bad_unit_map: {len(places)} cells of {UNIT} drawn into {REGION}, and then {SHIFT:.0f} um east")
