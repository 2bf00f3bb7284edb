#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import Counter


def layer_use(wiring):
    """Wire length in dbu on each metal, and the number of vias by name, of one net."""
    lengths = Counter()
    vias = Counter()
    for statement in re.split(r"\+ (?:ROUTED|FIXED|COVER)|\bNEW\b", wiring)[1:]:
        fields = re.match(r"\s*(\w+)\s+(.*)", statement)
        if not fields:
            continue
        layer, rest = fields.groups()
        rest = re.sub(r"RECT \([^)]*\)", "", rest)
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", rest)
        previous = None
        for x, y in points:
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous:
                lengths[layer] += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
        via = re.search(r"\)\s+(\S+)\s*$", rest.strip())
        if via and not via.group(1).startswith("("):
            vias[via.group(1)] += 1
    return lengths, vias


def net_routes(path, wiring_of=None):
    """Hash of each signal net's wiring in a DEF, by net name."""
    routes = {}
    with open(path) as handle:
        inside = False
        entry = []
        for line in handle:
            if not inside:
                inside = bool(re.match(r"^NETS \d+", line))
                continue
            if line.startswith("END NETS"):
                break
            entry.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(entry)
                entry = []
                name = text.split()[1].replace("\\", "")
                wiring = re.search(r"\+ (ROUTED|FIXED|COVER) .*", text)
                routes[name] = hashlib.sha1((wiring.group(0) if wiring else "").encode()).hexdigest()
                if wiring_of is not None:
                    wiring_of[name] = wiring.group(0) if wiring else ""
    if not routes:
        sys.exit(f"route_diff: no nets read from {path}")
    return routes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("final", help="DEF of the changed layout")
    parser.add_argument("--causes", help="file of 'cause<TAB>net' lines for the nets that were routed on purpose")
    parser.add_argument("--list", action="store_true", help="print every changed net")
    parser.add_argument("--layers", action="store_true", help="wire and vias of the changed nets by layer, before and after")
    args = parser.parse_args()

    start_wiring = {}
    final_wiring = {}
    start = net_routes(args.start, start_wiring)
    final = net_routes(args.final, final_wiring)
    causes = {}
    if args.causes:
        for line in open(args.causes):
            cause, _, name = line.rstrip("\n").partition("\t")
            causes[name.replace("\\", "")] = cause

    changed = {}
    for name, route in final.items():
        if name not in start:
            changed[name] = causes.get(name, "new net")
        elif start[name] != route:
            changed[name] = causes.get(name, "other")
    removed = [name for name in start if name not in final]

    counts = Counter(changed.values())
    print(f"route_diff: {len(changed)} nets with new wiring, {len(removed)} nets removed")
    for cause, count in sorted(counts.items()):
        print(f"  {cause}: {count}")
    if args.layers:
        before_length, before_vias, after_length, after_vias = Counter(), Counter(), Counter(), Counter()
        for name in list(changed) + removed:
            length, vias = layer_use(start_wiring.get(name, ""))
            before_length.update(length)
            before_vias.update(vias)
            length, vias = layer_use(final_wiring.get(name, ""))
            after_length.update(length)
            after_vias.update(vias)
        print("  layer  wire before (um)  wire after (um)")
        for layer in sorted(set(before_length) | set(after_length)):
            print(f"  {layer:5}  {before_length[layer] / 1000:15.3f}  {after_length[layer] / 1000:15.3f}")
        print("  via    before  after")
        for via in sorted(set(before_vias) | set(after_vias)):
            print(f"  {via:20}  {before_vias[via]:6}  {after_vias[via]:6}")
    if args.list:
        for name in sorted(changed):
            print(f"  {changed[name]}\t{name}")
        for name in sorted(removed):
            print(f"  removed\t{name}")


if __name__ == "__main__":
    main()
