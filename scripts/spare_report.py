#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_plan import FUNCTIONS  # noqa: E402

FUNCTION_ORDER = [function for function, _ in FUNCTIONS]
SPARE = re.compile(r"spare_c(\d+)_(\w+)$")
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
MEMORY = "fakeram"
TIE = re.compile(r"TIE(HI|LO)")
SHARE = (0.8, 1.5)
# The database writes a FIRM cell as FIXED, as DEF has no FIRM status
HELD = ("FIXED", "FIRM")
EXAMPLES = 20
TOLERANCE = 0.0006

# DEF names of the database's orientations, as the insertion record writes them
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
ROTATED = ("W", "E", "FW", "FE")


def stop(message):
    print(f"spare_report: {message}", file=sys.stderr)
    sys.exit(2)


def section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        stop(f"{path} has no {name} section")
    header, _, body = text[start + 1:end].partition("\n")
    count = re.fullmatch(rf"{name} (\d+) ;\s*", header)
    if not count:
        stop(f"{path}: unread {name} header: {header}")
    return int(count.group(1)), body


def report(failures, name, faults, detail):
    print(f"{'FAIL' if faults else 'PASS'}  {name}: {detail}")
    for fault in faults[:EXAMPLES]:
        print(f"      {fault}")
    if len(faults) > EXAMPLES:
        print(f"      and {len(faults) - EXAMPLES} more")
    return failures + bool(faults)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="DEF with spare cells, components and net connections")
    parser.add_argument("--record", required=True, help="spares_inserted.txt written at insertion")
    parser.add_argument("--map", help="spare map to write from the DEF")
    parser.add_argument("--reach", type=float, default=30.0, help="um from a logic cell to a complete cluster")
    parser.add_argument("--used", help="connection list of a metal-only ECO, whose spare pins are taken")
    args = parser.parse_args()

    # SPARES TAKEN BY AN ECO
    used = defaultdict(dict)
    if args.used:
        if not os.path.isfile(args.used):
            stop(f"no connection list {args.used}")
        for number, line in enumerate(open(args.used), 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 4:
                stop(f"{args.used} line {number} unread: {line.strip()}")
            if SPARE.match(fields[0].replace("\\", "")):
                used[fields[0].replace("\\", "")][fields[1]] = fields[3]
        if not used:
            stop(f"{args.used} takes no spare cell")

    # LIBRARY
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))) + \
        sorted(glob.glob(os.path.join(lef_dir, "fakeram*.lef")))
    if not lefs:
        stop(f"no cell LEF under {lef_dir}")
    sizes = {}
    directions = {}
    for path in lefs:
        text = open(path).read()
        for master, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not size:
                stop(f"{path}: {master} has no SIZE")
            sizes[master] = (float(size.group(1)), float(size.group(2)))
            directions[master] = {pin: direction for pin, direction in
                                  re.findall(r"^\s*PIN (\S+)\s*$.*?^\s*DIRECTION (\w+)", body, re.S | re.M)}

    # RECORD
    if not os.path.isfile(args.record):
        stop(f"no record {args.record}")
    record = {}
    regions = {}
    for number, line in enumerate(open(args.record), 1):
        fields = line.split()
        if not fields:
            continue
        name = SPARE.match(fields[0]) if len(fields) == 7 else None
        try:
            x, y = float(fields[4]), float(fields[5])
        except (IndexError, ValueError):
            name = None
        if not name or fields[2] != f"c{name.group(1)}" or fields[6] not in DEF_ORIENT.keys() | DEF_ORIENT.values():
            stop(f"{args.record} line {number} unread: {line.strip()}")
        if fields[0] in record:
            stop(f"{args.record} line {number} repeats {fields[0]}")
        record[fields[0]] = (fields[1], fields[2], fields[3], x, y, DEF_ORIENT.get(fields[6], fields[6]))
        if regions.setdefault(fields[2], fields[3]) != fields[3]:
            stop(f"{args.record} line {number} puts cluster {fields[2]} in a second region {fields[3]}")
    if not record:
        stop(f"{args.record} holds no spare cell")

    # DESIGN
    if not os.path.isfile(args.design):
        stop(f"no DEF {args.design}")
    text = open(args.design).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        stop(f"{args.design} has no UNITS")
    dbu = int(units.group(1))
    count, body = section(text, "COMPONENTS", args.design)
    components = {}
    for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)([^;]*);", body, re.M):
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if placed:
            components[name.replace("\\", "")] = (master, placed.group(1), int(placed.group(2)) / dbu,
                                                  int(placed.group(3)) / dbu, placed.group(4))
        else:
            components[name.replace("\\", "")] = (master, "UNPLACED", None, None, None)
    if len(components) != count:
        stop(f"{args.design}: read {len(components)} components of the {count} declared")

    # Connections come before the first property of a net, so routing is never read
    count, body = section(text, "NETS", args.design)
    nets = {}
    pin_nets = {}
    for name, head in re.findall(r"^\s*- (\S+)([^;+]*)", body, re.M):
        connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", head).strip():
            stop(f"{args.design}: unread connections of net {name}: {head.strip()[:200]}")
        name = name.replace("\\", "")
        nets[name] = connections
        for connection in connections:
            pin_nets[connection] = name
    if len(nets) != count:
        stop(f"{args.design}: read {len(nets)} nets of the {count} declared")
    del text, body
    unknown = sorted({master for master, *_ in components.values() if master not in sizes})
    if unknown:
        stop(f"no LEF view of {', '.join(unknown[:10])}")

    spares = {}
    odd_names = []
    for name in components:
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if match and match.group(2) in FUNCTION_ORDER:
            spares[name] = (f"c{match.group(1)}", match.group(2))
        else:
            odd_names.append(f"{name} is no spare_cNN_FUNCTION of the {len(FUNCTION_ORDER)} functions")
    failures = 0
    print(args.design)

    # COUNTS
    placed = [name for name, (master, *_) in components.items()
              if not PHYSICAL.match(master) and not master.startswith(MEMORY)]
    share = 100 * len(spares) / len(placed) if placed else 0.0
    functions = defaultdict(set)
    for cluster, function in spares.values():
        functions[cluster].add(function)
    complete = sorted(cluster for cluster, present in functions.items() if len(present) == len(FUNCTION_ORDER)
                      and not any(spares[name][0] == cluster for name in used))
    faults = list(odd_names)
    if not SHARE[0] <= share <= SHARE[1]:
        faults.append(f"spare share {share:.2f}% outside {SHARE[0]} to {SHARE[1]}%")
    failures = report(failures, "spare count", faults,
                      f"{len(spares)} spare cells in {len(functions)} clusters ({len(complete)} complete), "
                      f"{share:.2f}% of {len(placed)} placed cells; {len(placed) - len(spares)} other placed cells "
                      f"(rule {SHARE[0]} to {SHARE[1]}%)")
    by_function = Counter(function for _, function in spares.values())
    print("      by function: " + ", ".join(f"{function} {by_function[function]}" for function in FUNCTION_ORDER))
    by_region = Counter(regions.get(cluster, "unrecorded") for cluster, _ in spares.values())
    clusters_by_region = Counter(regions.get(cluster, "unrecorded") for cluster in functions)
    print("      by region: " + (", ".join(f"{region} {count} ({clusters_by_region[region]} clusters)"
                                           for region, count in sorted(by_region.items())) or "none"))
    incomplete = sorted(set(functions) - set(complete))
    if incomplete:
        print("      incomplete clusters: " + ", ".join(
            f"{cluster} lacks {' '.join(f for f in FUNCTION_ORDER if f not in functions[cluster])}"
            for cluster in incomplete if len(functions[cluster]) < len(FUNCTION_ORDER)))

    # USED SPARES
    if args.used:
        faults = [f"{name} is not in the DEF" for name in sorted(used) if name not in spares]
        for name in sorted(used.keys() & spares.keys()):
            for pin, net in sorted(used[name].items()):
                if net != "-" and pin_nets.get((name, pin)) != net:
                    faults.append(f"{name} {pin} on {pin_nets.get((name, pin), 'no net')}, not on {net}")
        failures = report(failures, "used spares", faults,
                          f"{len(used)} spare cells taken in {len({spares[name][0] for name in used if name in spares})} "
                          f"clusters, each listed pin on its listed net")
        for name in sorted(used):
            print(f"      {name} " + " ".join(f"{pin}={net}" for pin, net in sorted(used[name].items())))

    # REACH
    # A cluster's distance from a cell is that of its farthest cell, so it is
    # the largest of the four rotated extents u = x + y and v = x - y.
    centres = {}
    for name, (master, status, x, y, orient) in components.items():
        if x is None or PHYSICAL.match(master) or master.startswith(MEMORY):
            continue
        width, height = sizes[master]
        if orient in ROTATED:
            width, height = height, width
        centres[name] = (x + width / 2, y + height / 2)
    extents = []
    reached = []
    for cluster in complete:
        points = numpy.array([centres[name] for name, (owner, _) in spares.items()
                              if owner == cluster and name in centres])
        if len(points) < len(FUNCTION_ORDER):
            continue
        u, v = points.sum(1), points[:, 0] - points[:, 1]
        extents.append((u.min(), u.max(), v.min(), v.max()))
        reached.append(cluster)
    logic = [name for name in centres if name not in spares and not name.startswith("spare_")]
    if not extents or not logic:
        failures = report(failures, "reach", [f"{len(extents)} complete placed clusters, {len(logic)} logic cells"],
                          "no distance to measure")
    else:
        bounds = numpy.array(extents)
        points = numpy.array([centres[name] for name in logic])
        u, v = points.sum(1)[:, None], (points[:, 0] - points[:, 1])[:, None]
        distance = numpy.maximum(numpy.maximum(u - bounds[:, 0], bounds[:, 1] - u),
                                 numpy.maximum(v - bounds[:, 2], bounds[:, 3] - v))
        nearest = distance.argmin(1)
        reach = distance[numpy.arange(len(logic)), nearest]
        order = numpy.argsort(-reach)
        beyond = int((reach > args.reach).sum())
        worst = order[0]
        cluster = reached[nearest[worst]]
        x, y = points[worst]
        farthest = max((name for name, (owner, _) in spares.items() if owner == cluster),
                       key=lambda name: abs(centres[name][0] - x) + abs(centres[name][1] - y))
        faults = [f"{logic[index]} ({components[logic[index]][0]}) at ({points[index, 0]:.2f}, {points[index, 1]:.2f}) "
                  f"{reach[index]:.1f} um from {reached[nearest[index]]}" for index in order[:beyond]]
        # After an ECO the rule no longer binds: the reach of the clusters that
        # are still complete is a figure
        detail = (f"worst {reach[worst]:.1f} um from {logic[worst]} ({components[logic[worst]][0]}) at "
                  f"({x:.2f}, {y:.2f}) to cluster {cluster} "
                  f"({regions.get(cluster, 'unrecorded')}, farthest cell {farthest}); {beyond} of {len(logic)} "
                  f"logic cells beyond {args.reach:g} um of the {len(reached)} complete clusters "
                  f"(Manhattan, cell centres)")
        if used:
            print(f"FIGURE  reach after the ECO, not judged: {detail}")
        else:
            failures = report(failures, "reach", faults, detail)

    # TIED INPUTS
    def spare_pin(inst, pin, direction):
        return inst in spares and directions[components[inst][0]].get(pin) == direction

    faults = []
    tie_nets = set()
    input_pins = 0
    for name in sorted(spares):
        master = components[name][0]
        for pin, direction in directions[master].items():
            if direction != "INPUT":
                continue
            if pin in used.get(name, {}):
                continue
            input_pins += 1
            if (name, pin) not in pin_nets:
                faults.append(f"{name} {pin} on no net")
            else:
                tie_nets.add(pin_nets[(name, pin)])
    for net in sorted(tie_nets):
        drivers = [f"{inst} {pin}" for inst, pin in nets[net] if spare_pin(inst, pin, "OUTPUT")
                   and TIE.match(components[inst][0])]
        others = [f"{'port' if inst == 'PIN' else inst} {pin}" for inst, pin in nets[net]
                  if not spare_pin(inst, pin, "INPUT") and f"{inst} {pin}" not in drivers]
        if len(drivers) != 1:
            faults.append(f"{net} driven by {len(drivers)} spare tie cells ({', '.join(drivers) or 'none'})")
        if others:
            faults.append(f"{net} also holds {len(others)} pins other than spare inputs: {', '.join(others[:5])}")
    if not spares:
        faults.append("no spare cell in the DEF")
    failures = report(failures, "spare inputs", faults,
                      f"{input_pins} input pins of spare cells on {len(tie_nets)} nets; each net driven by one "
                      f"spare tie cell, and no other load" + (", the pins taken by the ECO aside" if used else ""))

    # OPEN OUTPUTS
    faults = []
    output_pins = 0
    tie_outputs = 0
    for name in sorted(spares):
        master = components[name][0]
        for pin, direction in directions[master].items():
            if direction != "OUTPUT":
                continue
            if pin in used.get(name, {}):
                continue
            output_pins += 1
            net = pin_nets.get((name, pin))
            if net is None:
                continue
            loads = [f"{'port' if inst == 'PIN' else inst} {other}" for inst, other in nets[net]
                     if (inst, other) != (name, pin) and not (TIE.match(master) and spare_pin(inst, other, "INPUT")
                                                               and spares[inst][0] == spares[name][0])]
            if not loads:
                tie_outputs += bool(TIE.match(master)) and len(nets[net]) > 1
                continue
            allowed = " beside its cluster's spare inputs" if TIE.match(master) else ""
            faults.append(f"{name} {pin} on {net} with {len(loads)} other pins{allowed}: {', '.join(loads[:5])}")
    loaded = len(faults)
    if not spares:
        faults.append("no spare cell in the DEF")
    failures = report(failures, "spare outputs", faults,
                      f"{output_pins} output pins of spare cells, {tie_outputs} tie outputs on their own cluster's "
                      f"spare inputs, {loaded} loaded" + (", the outputs taken by the ECO aside" if used else ""))

    # PLACEMENT SINCE INSERTION
    faults = []
    for name, (master, cluster, region, x, y, orient) in sorted(record.items()):
        if name not in components:
            faults.append(f"{name} missing")
            continue
        _, status, def_x, def_y, def_orient = components[name]
        if status not in HELD:
            faults.append(f"{name} {status}")
        if def_x is not None and (abs(def_x - x) > TOLERANCE or abs(def_y - y) > TOLERANCE):
            faults.append(f"{name} moved from ({x:.3f}, {y:.3f}) to ({def_x:.3f}, {def_y:.3f})")
        if def_orient is not None and def_orient != orient:
            faults.append(f"{name} turned from {orient} to {def_orient}")
    faults += [f"{name} extra, not in the record" for name in sorted(spares.keys() - record.keys())]
    failures = report(failures, "spare placement", faults,
                      f"{len(record)} spare cells in the record, {len(spares)} in the DEF; each at its recorded "
                      f"location and orientation, status {' or '.join(HELD)}")

    # MASTERS
    present = record.keys() & components.keys()
    faults = [f"{name} is {components[name][0]}, recorded {record[name][0]}" for name in sorted(present)
              if components[name][0] != record[name][0]]
    matched = len(present) - len(faults)
    if not present:
        faults.append("no recorded spare cell in the DEF")
    failures = report(failures, "spare masters", faults,
                      f"{matched} of the {len(present)} recorded spare cells in the DEF with the recorded master")

    # SPARE MAP
    if args.map:
        rows = [("instance", "cell", "cluster", "region", "x_um", "y_um", "orientation", "use")]
        for name, (cluster, function) in sorted(spares.items(),
                                                key=lambda item: (item[1][0], FUNCTION_ORDER.index(item[1][1]))):
            master, status, x, y, orient = components[name]
            rows.append((name, master, cluster, regions.get(cluster, "unrecorded"),
                         "-" if x is None else f"{x:.3f}", "-" if y is None else f"{y:.3f}", orient or "-",
                         ("used: " + ",".join(f"{pin}={net}" for pin, net in sorted(used[name].items())))
                         if name in used else "free"))
        widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
        with open(args.map, "w") as out:
            for row in rows:
                out.write("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
        print(f"spare map: {args.map} ({len(rows) - 1} cells)")

    print(f"{failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
