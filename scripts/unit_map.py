#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Design, Report, parse_lef_sizes  # noqa: E402

STRIP = 20.0
JUDGED_CELLS = 1000
SHARE = 0.90
# Units that the plan gives a region; the banks' cells are judged by tower
PLANNED_UNITS = ["u_xform_engine", "u_decim_engine", "u_nco_mixer", "u_capture", "u_apb_regs", "u_bin_out",
                 "u_cfg_cdc"]
BANK_UNIT = "u_bank_array"
BANK_MACRO = re.compile(r"u_bank_array\.bank_g(\d)_b\d\.u_ram$")
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP|fakeram)")
# Clock, scan and wide select nets would join every tower
SKIPPED_PINS = {"CLK", "clk", "GCLK", "SE", "SI", "ENA"}
WIDE_NET = 40
TOWER_DEPTH = 6


def tcl_list(text):
    """Words of a Tcl list, with braces kept as nested lists."""
    items = []
    stack = [items]
    word = ""
    for char in text:
        if char == "{":
            stack[-1].append([])
            stack.append(stack[-1][-1])
        elif char == "}":
            if word:
                stack[-1].append(word)
                word = ""
            stack.pop()
        elif char.isspace():
            if word:
                stack[-1].append(word)
                word = ""
        else:
            word += char
    if word:
        stack[-1].append(word)
    return items


def read_plan(path):
    text = open(path).read()
    regions = {}
    match = re.search(r"^set fp_regions \{(.*?)^\}", text, re.M | re.S)
    if not match:
        sys.exit(f"unit map: no fp_regions in {path}")
    for name, units, boxes in tcl_list(match.group(1)):
        regions[name] = (units, [tuple(float(value) for value in box) for box in boxes])
    towers = {}
    match = re.search(r"^set fp_towers \{(.*?)^\}", text, re.M | re.S)
    if not match:
        sys.exit(f"unit map: no fp_towers in {path}")
    for group, left, _west_right, _east_left, right in tcl_list(match.group(1)):
        towers[int(group)] = (float(left), float(right))
    core = re.search(r"CORE_AREA\) \{([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)\}", text)
    return regions, towers, tuple(float(value) for value in core.groups())


def unit_of(name):
    match = re.match(r"(u_[a-z_]+)\.", name)
    return match.group(1) if match else "(top)"


def bank_towers(design, cells):
    """Tower of each bank-array cell: the tower whose memories it reaches first through the netlist."""
    pin_nets = {}
    for net, connections in design.nets.items():
        if len(connections) > WIDE_NET:
            continue
        for inst, pin in connections:
            if pin not in SKIPPED_PINS:
                pin_nets.setdefault(inst, []).append(net)
    distance = {}
    owner = {}
    queue = deque()
    for name in design.components:
        match = BANK_MACRO.search(name)
        if match:
            distance[name] = 0
            owner[name] = {int(match.group(1))}
            queue.append(name)
    while queue:
        inst = queue.popleft()
        if distance[inst] >= TOWER_DEPTH:
            continue
        for net in pin_nets.get(inst, []):
            for other, pin in design.nets[net]:
                if pin in SKIPPED_PINS or other == inst or BANK_MACRO.search(other):
                    continue
                if unit_of(other) not in (BANK_UNIT, "(top)"):
                    continue
                if other not in distance:
                    distance[other] = distance[inst] + 1
                    owner[other] = set(owner[inst])
                    queue.append(other)
                elif distance[other] == distance[inst] + 1:
                    owner[other] |= owner[inst]
    towers = {}
    for name in cells:
        found = owner.get(name, set())
        towers[name] = next(iter(found)) if len(found) == 1 else None
    return towers


def inside(location, size, boxes):
    x = location[0] + size[0] / 2
    y = location[1] + size[1] / 2
    return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--unit", help="judge this unit alone")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    regions, towers, core = read_plan(args.plan)
    lef_dir = os.path.join(args.platform, "lef")
    sizes = parse_lef_sizes([os.path.join(lef_dir, name) for name in os.listdir(lef_dir)
                             if name.startswith(("asap7sc7p5t_28_", "fakeram"))])
    design = Design(args.def_file)

    cells = {name: entry for name, entry in design.components.items()
             if not PHYSICAL.match(entry[0]) and entry[2] is not None}
    unplaced = [name for name, entry in design.components.items()
                if not PHYSICAL.match(entry[0]) and entry[2] is None]
    unknown = sorted({entry[0] for entry in cells.values() if entry[0] not in sizes})
    if unknown:
        sys.exit(f"unit map: no LEF size for {' '.join(unknown[:5])}")

    # CELLS OF EACH UNIT IN STRIPS FROM WEST TO EAST
    strips = int((core[2] - core[0]) // STRIP) + 1
    counts = Counter()
    for name, (master, _status, location, _orient) in cells.items():
        index = min(strips - 1, max(0, int((location[0] - core[0]) // STRIP)))
        counts[(unit_of(name), index)] += 1
    units = sorted({unit for unit, _ in counts})
    print(f"{'unit / x (um)':<18}" + "".join(f"{core[0] + index * STRIP:6.0f}" for index in range(strips)))
    for unit in units:
        print(f"{unit:<18}" + "".join(f"{counts[(unit, index)] or '.':>6}" for index in range(strips)))
    print()

    # SHARE OF EACH UNIT IN ITS REGION
    report = Report()
    report.item("cells placed", not unplaced, f"{len(unplaced)} cells without a place")
    unit_regions = {}
    for name, (region_units, boxes) in regions.items():
        for unit in region_units:
            unit_regions[unit] = (name, boxes)
    parts = {}
    for unit in sorted({unit_of(name) for name in cells} - {"(top)", BANK_UNIT}):
        parts[unit] = [name for name in cells if unit_of(name) == unit]
    bank_cells = [name for name in cells if unit_of(name) == BANK_UNIT]
    tower_of = bank_towers(design, bank_cells)
    for group in sorted(towers):
        parts[f"{BANK_UNIT} tower {group}"] = [name for name in bank_cells if tower_of[name] == group]
    shared = [name for name in bank_cells if tower_of[name] is None]

    print(f"{'unit':<26}{'region':<14}{'cells':>7}{'inside':>8}{'share':>8}")
    for unit, members in parts.items():
        if unit.startswith(BANK_UNIT):
            group = int(unit.split()[-1])
            left, right = towers[group]
            region, boxes = f"tower {group}", [(left, core[1], right, core[3])]
        elif unit in unit_regions:
            region, boxes = unit_regions[unit]
        else:
            region, boxes = None, []
        held = sum(1 for name in members if inside(cells[name][2], sizes[cells[name][0]], boxes))
        share = held / len(members) if members else 0.0
        print(f"{unit:<26}{region or '-':<14}{len(members):>7}{held:>8}{share:>8.1%}")
        judged = unit in PLANNED_UNITS or unit.startswith(BANK_UNIT)
        if args.unit:
            judged = unit == args.unit
        if judged and region is None:
            report.item(f"{unit} region", False, "the plan gives it no region")
        elif judged and len(members) > JUDGED_CELLS:
            report.item(f"{unit} in {region}", share >= SHARE,
                        f"{held} of {len(members)} cells ({share:.1%}, at least {SHARE:.0%})")
    print(f"{BANK_UNIT} cells of no single tower: {len(shared)}")
    for unit in [args.unit] if args.unit else PLANNED_UNITS:
        if unit not in parts:
            report.item(f"{unit} cells", False, "no cell of the unit in the layout")
    if report.failures:
        print(f"unit map: {report.failures} failed")
        sys.exit(1)
    print(f"unit map: {args.unit or 'every planned unit'} in its region")


if __name__ == "__main__":
    main()
