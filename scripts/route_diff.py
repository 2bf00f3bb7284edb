#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import Counter


def net_routes(path):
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
    if not routes:
        sys.exit(f"route_diff: no nets read from {path}")
    return routes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("final", help="DEF of the changed layout")
    parser.add_argument("--causes", help="file of 'cause<TAB>net' lines for the nets that were routed on purpose")
    parser.add_argument("--list", action="store_true", help="print every changed net")
    args = parser.parse_args()

    start = net_routes(args.start)
    final = net_routes(args.final)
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
    if args.list:
        for name in sorted(changed):
            print(f"  {changed[name]}\t{name}")
        for name in sorted(removed):
            print(f"  removed\t{name}")


if __name__ == "__main__":
    main()
