#!/usr/bin/env python3
"""DEF of a metal-only ECO's own cells and wires, to be drawn over its layout."""
import argparse
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__import__("os").path.abspath(__file__)))
from spare_picture import compose  # noqa: E402


def subset(source, target, instances, nets):
    text = open(source).read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    statements = re.findall(r"^\s*- [^;]*;\n?", text[start:end], re.M)
    kept = [statement for statement in statements if statement.split()[1] in instances]
    if len(kept) != len(instances):
        sys.exit(f"eco_picture: {len(kept)} of {len(instances)} cells found in {source}")
    nets_start = text.index("\nNETS ")
    nets_end = text.index("\nEND NETS", nets_start)
    entries = re.findall(r"^    - [^;]*;\n?", text[nets_start:nets_end], re.M)
    # Connections to cells left out are dropped, or the reader stops on them
    wires = []
    for entry in entries:
        if entry.split()[1] not in nets:
            continue
        head, plus, rest = entry.partition("+")
        head = re.sub(r"\( (\S+) (\S+) \)", lambda match: match.group(0) if match.group(1) in instances
                      or match.group(1) == "PIN" else "", head)
        wires.append(head + plus + rest)
    if len(wires) != len(nets):
        sys.exit(f"eco_picture: {len(wires)} of {len(nets)} nets found in {source}")
    # The pins stay, because they set the picture's extent
    pins_start = text.index("\nPINS ", end)
    pins_end = text.index("\nEND PINS", pins_start) + len("\nEND PINS")
    body = (f"\nCOMPONENTS {len(kept)} ;\n" + "".join(kept).rstrip("\n") + "\nEND COMPONENTS"
            + text[pins_start:pins_end] + f"\nNETS {len(wires)} ;\n" + "".join(wires).rstrip("\n") + "\nEND NETS")
    open(target, "w").write(text[:start] + body + "\nEND DESIGN\n")
    print(f"eco_picture: {len(kept)} cells and {len(wires)} nets in {target}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("subset")
    step.add_argument("def_file")
    step.add_argument("connections", help="the ECO's connection list")
    step.add_argument("nets", help="the nets that the ECO routed")
    step.add_argument("out")
    step.add_argument("--empty", action="store_true", help="no cell and no net")
    step = commands.add_parser("compose")
    step.add_argument("layout")
    step.add_argument("changed")
    step.add_argument("empty")
    step.add_argument("out")
    args = parser.parse_args()
    if args.command == "compose":
        compose(args.layout, args.changed, args.empty, args.out)
        return
    instances = set()
    for line in open(args.connections):
        fields = line.split("#", 1)[0].split()
        if len(fields) == 4 and fields[0].startswith("spare_"):
            instances.add(fields[0])
    nets = set(open(args.nets).read().split())
    if args.empty:
        instances, nets = set(), set()
    subset(args.def_file, args.out, instances, nets)


if __name__ == "__main__":
    main()
