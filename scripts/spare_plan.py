#!/usr/bin/env python3
import argparse
import collections
import re

import numpy

# CLUSTER CONTENTS
# Each entry names a function, the cell family that provides it and the
# families that may stand in where the netlist uses none of the first.
FUNCTIONS = [
    ("inv", ["INV"]),
    ("buf", ["BUF"]),
    ("nand2", ["NAND2"]),
    ("nor2", ["NOR2"]),
    ("or2", ["OR2"]),
    ("oa22", ["OA22", "AO22"]),
    ("mux", ["AO22"]),
    ("xor2", ["XOR2", "XNOR2"]),
    ("flop0", ["SDFH"]),
    ("flop1", ["SDFH"]),
    ("tiehi", ["TIEHI"]),
    ("tielo", ["TIELO"]),
]

# Two rows a cluster. The padded cells (five or more signal pins) stand in the
# second row with one free site between them, and never at its ends, so that
# a logic cell may abut the cluster on either side.
ROWS = [
    ["inv", "buf", "nand2", "nor2", "or2", "xor2"],
    ["tiehi", "oa22", "flop0", "flop1", "mux", "tielo"],
]

CELL = re.compile(r"^\s*([A-Za-z0-9]+?)(x[0-9p]+[A-Z]*)?_ASAP7_75t_([A-Z]+)\s+\S+\s*\(")


def cell_counts(netlist):
    counts = collections.Counter()
    for line in open(netlist):
        match = CELL.match(line)
        if match and match.group(2):
            counts[(match.group(1), match.group(2), match.group(3))] += 1
    return counts


def choose_cells(counts, flop_counts, barred):
    chosen = {}
    for function, families in FUNCTIONS:
        source = flop_counts if function.startswith("flop") else counts
        for family in families:
            drives = collections.Counter()
            for (name, drive, flavor), count in source.items():
                master = f"{name}{drive}_ASAP7_75t_L"
                usable = function.startswith("flop") or not any(re.fullmatch(pattern, master) for pattern in barred)
                if name == family and usable:
                    drives[drive] += count
            if drives:
                drive = max(sorted(drives), key=lambda key: drives[key])
                chosen[function] = (f"{family}{drive}_ASAP7_75t_L", drives[drive])
                break
        if function not in chosen and function.startswith("tie"):
            chosen[function] = (f"{function.upper()}x1_ASAP7_75t_L", 0)
        if function not in chosen:
            raise SystemExit(f"spare_plan: no cell for {function} in the netlist")
    return chosen


def read_geometry(path):
    core = None
    macros = []
    blocked = []
    cells = []
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "core":
            core = [float(value) for value in fields[1:5]]
        elif fields[0] == "macro":
            macros.append([float(value) for value in fields[1:5]])
        elif fields[0] == "blocked":
            blocked.append([float(value) for value in fields[1:5]])
        elif fields[0] == "cell":
            cells.append((float(fields[1]), float(fields[2])))
        else:
            raise SystemExit(f"spare_plan: unread line in {path}: {line.strip()}")
    if core is None or not cells or not macros:
        raise SystemExit(f"spare_plan: {path} has no core, cells or macros")
    return core, macros, blocked, numpy.array(cells)


def read_plan(path):
    text = open(path).read()
    regions = []
    block = re.search(r"set fp_regions \{(.*?)\n\}", text, re.S).group(1)
    for line in block.strip().splitlines():
        name = line.split()[0].lstrip("{")
        for box in re.findall(r"\{([0-9. ]+)\}", line):
            values = [float(value) for value in box.split()]
            if len(values) == 4:
                regions.append((name, values))
    towers = []
    block = re.search(r"set fp_towers \{(.*?)\n\}", text, re.S).group(1)
    for line in block.strip().splitlines():
        values = line.strip(" {}").split()
        towers.append((int(values[0]), *[float(value) for value in values[1:5]]))
    west = [float(value) for value in re.search(r"set fp_west \{([0-9. ]+)\}", text).group(1).split()]
    east = [float(value) for value in re.search(r"set fp_east \{([0-9. ]+)\}", text).group(1).split()]
    return regions, towers, west, east


def region_of(x, y, regions, towers, west, east):
    for name, (x1, y1, x2, y2) in regions:
        if x1 <= x <= x2 and y1 <= y <= y2:
            return name
    for index, west_edge, left, right, east_edge in towers:
        if left <= x <= right:
            return f"channel{index}"
        if west_edge <= x <= east_edge:
            return f"tower{index}"
    if west[0] <= x <= west[1]:
        return "west"
    if east[0] <= x <= east[1]:
        return "east"
    return "other"


def inside(points, boxes, margin_x, margin_y):
    hit = numpy.zeros(len(points), bool)
    for x1, y1, x2, y2 in boxes:
        hit |= ((points[:, 0] >= x1 - margin_x) & (points[:, 0] <= x2 + margin_x)
                & (points[:, 1] >= y1 - margin_y) & (points[:, 1] <= y2 + margin_y))
    return hit


def coverage(samples, candidates, radius):
    covered = numpy.zeros((len(samples), len(candidates)), bool)
    for start in range(0, len(samples), 2000):
        part = samples[start:start + 2000]
        distance = (numpy.abs(part[:, None, 0] - candidates[None, :, 0])
                    + numpy.abs(part[:, None, 1] - candidates[None, :, 1]))
        covered[start:start + 2000] = distance <= radius
    return covered


def cover(covered, seeds):
    chosen = [seed for seed in seeds if covered[:, seed].any()]
    uncovered = ~covered[:, chosen].any(1) if chosen else numpy.ones(len(covered), bool)
    while uncovered.any():
        score = covered[uncovered].sum(0)
        best = int(score.argmax())
        if score[best] == 0:
            raise SystemExit(f"spare_plan: {int(uncovered.sum())} logic sites have no legal cluster site in reach")
        chosen.append(best)
        uncovered &= ~covered[:, best]

    # Drop a cluster whose cells all have another in reach, smallest first
    weight = covered.sum(0)
    while True:
        count = covered[:, chosen].sum(1)
        for position, candidate in sorted(enumerate(chosen), key=lambda item: (weight[item[1]], item[1])):
            if (count[covered[:, candidate]] >= 2).all():
                chosen.pop(position)
                break
        else:
            return chosen


def lattice_seeds(candidates, core, pitch, offset_x, offset_y):
    seeds = []
    for column in range(-2, int((core[2] - core[0]) / pitch) + 3):
        for row in range(-2, int((core[3] - core[1]) / pitch) + 3):
            if (column + row) % 2:
                continue
            point = numpy.array([core[0] + offset_x + column * pitch, core[1] + offset_y + row * pitch])
            distance = numpy.abs(candidates - point).sum(1)
            nearest = int(distance.argmin())
            if distance[nearest] < pitch / 2:
                seeds.append(nearest)
    return sorted(set(seeds))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--radius", type=float, default=25.0)
    parser.add_argument("--site-margin", type=float, default=3.0)
    parser.add_argument("--barred", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    counts = cell_counts(args.netlist)
    flop_counts = collections.Counter({("SDFH", drive, flavor): count
                                       for (name, drive, flavor), count in counts.items() if name == "DFFHQN"})
    barred = [pattern.replace("*", ".*") for pattern in args.barred]
    chosen = choose_cells(counts, flop_counts, barred)

    core, macros, blocked, cells = read_geometry(args.geometry)
    regions, towers, west, east = read_plan(args.plan)

    # Places to reach: the cells at 0.5 um, and the core outside the macros on
    # a 1.5 um grid, because the tree, the scan-enable tree, the repairs and
    # the legalizer put buffers where global placement left none, bank gaps
    # included. Cluster sites lie on a
    # 1.5 um grid clear of macros, blockages and fences.
    area = numpy.array([(x, y) for x in numpy.arange(core[0] + 0.75, core[2], 1.5)
                        for y in numpy.arange(core[1] + 0.75, core[3], 1.5)])
    area = area[~inside(area, macros, 0.0, 0.0)]
    samples = numpy.unique(numpy.vstack([numpy.round(cells * 2) / 2, area]), axis=0)
    grid_x = numpy.arange(core[0] + args.site_margin, core[2] - args.site_margin, 1.5)
    grid_y = numpy.arange(core[1] + 1.0, core[3] - 1.0, 1.5)
    candidates = numpy.array([(x, y) for x in grid_x for y in grid_y])
    candidates = candidates[~inside(candidates, macros + blocked, args.site_margin, 1.5)]
    covered = coverage(samples, candidates, args.radius)

    # A diamond lattice of the reach is the densest cover. Its offset is tried
    # in steps of a fifth of the pitch, and the fewest clusters win.
    best = None
    for offset_x in range(5):
        for offset_y in range(5):
            seeds = lattice_seeds(candidates, core, args.radius, offset_x * args.radius / 5, offset_y * args.radius / 5)
            chosen_sites = cover(covered, seeds)
            if best is None or len(chosen_sites) < len(best):
                best = chosen_sites
    sites = candidates[sorted(best, key=lambda index: (candidates[index][1], candidates[index][0]))]

    # Every region that holds logic gets a cluster
    labels = [region_of(x, y, regions, towers, west, east) for x, y in sites]
    sample_labels = [region_of(x, y, regions, towers, west, east) for x, y in samples]
    for name in sorted(set(sample_labels) - set(labels)):
        members = samples[[label == name for label in sample_labels]]
        centre = members.mean(0)
        usable = [index for index, (x, y) in enumerate(candidates)
                  if region_of(x, y, regions, towers, west, east) == name]
        if not usable:
            print(f"spare plan: {len(members)} logic sites in {name}, which has no legal cluster site")
            continue
        nearest = min(usable, key=lambda index: abs(candidates[index] - centre).sum())
        sites = numpy.vstack([sites, candidates[nearest]])
        labels.append(name)

    worst = (numpy.abs(samples[:, None, 0] - sites[None, :, 0]) + numpy.abs(samples[:, None, 1] - sites[None, :, 1])).min(1).max()
    with open(args.out, "w") as out:
        out.write("# Generated by scripts/spare_plan.py from the global placement and the synthesized netlist\n")
        out.write("set spare_cells {\n")
        for function, _ in FUNCTIONS:
            master, count = chosen[function]
            out.write(f"  {{{function} {master}}}\n")
        out.write("}\n")
        out.write("set spare_rows {\n")
        for row in ROWS:
            out.write(f"  {{{' '.join(row)}}}\n")
        out.write("}\n")
        out.write("set spare_clusters {\n")
        for index, ((x, y), label) in enumerate(zip(sites, labels)):
            out.write(f"  {{c{index:02d} {label} {x:.3f} {y:.3f}}}\n")
        out.write("}\n")
    print(f"spare plan: {len(sites)} clusters of {len(FUNCTIONS)} cells, worst logic site {worst:.1f} um "
          f"from a cluster site (reach {args.radius} um)")
    for function, _ in FUNCTIONS:
        master, count = chosen[function]
        print(f"  {function:6s} {master:24s} {count} in the netlist")
    for name, count in sorted(collections.Counter(labels).items()):
        print(f"  {name:12s} {count} clusters")


if __name__ == "__main__":
    main()
