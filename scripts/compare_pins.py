#!/usr/bin/env python3
import argparse
import re
import sys

# The block drops into two chips, so its outline and every pin shape stay
# those of release 1.6. A table holds the macro's size and one line per pin
# shape, in microns as the LEF gives them.


def table(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    if len(macros) != 1:
        sys.exit(f"compare_pins: {path}: {len(macros)} macros, one expected")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        sys.exit(f"compare_pins: {path}: no SIZE")
    lines = [f"size {float(size.group(1)):.3f} {float(size.group(2)):.3f}"]
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S)
    if not pins:
        sys.exit(f"compare_pins: {path}: no PIN")
    for name, body in pins:
        direction = re.search(r"DIRECTION (\S+) ;", body)
        use = re.search(r"USE (\S+) ;", body)
        attributes = f"{direction.group(1) if direction else '-'} {use.group(1) if use else '-'}"
        layer = None
        shapes = 0
        for line in body.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = " ".join(f"{float(value):.3f}" for value in words[1:5])
                lines.append(f"pin {name} {attributes} {layer} {box}")
                shapes += 1
            elif words[0] in ("POLYGON", "VIA"):
                sys.exit(f"compare_pins: {path}: pin {name} has a {words[0]}, which the table does not hold")
        if not shapes:
            sys.exit(f"compare_pins: {path}: pin {name} has no shape")
    return sorted(lines)


def main():
    parser = argparse.ArgumentParser(description="outline and pin shapes of a hand-off LEF against a table")
    parser.add_argument("lef")
    parser.add_argument("--reference", help="table to compare with")
    parser.add_argument("--write", help="write the LEF's table here instead")
    arguments = parser.parse_args()

    lines = table(arguments.lef)
    if arguments.write:
        with open(arguments.write, "w") as out:
            out.write("# Outline and pin shapes of release 1.6's hand-off LEF, written by scripts/compare_pins.py --write\n")
            out.write("\n".join(lines) + "\n")
        print(f"wrote {len(lines) - 1} pin shapes to {arguments.write}")
        return 0
    if not arguments.reference:
        sys.exit("compare_pins: give --reference or --write")

    reference = [line for line in open(arguments.reference).read().splitlines() if line and not line.startswith("#")]
    if not any(line.startswith("size ") for line in reference):
        sys.exit(f"compare_pins: {arguments.reference}: no size line")
    missing = sorted(set(reference) - set(lines))
    extra = sorted(set(lines) - set(reference))
    names = {line.split()[1] for line in lines if line.startswith("pin ")}
    print(f"{len(names)} pins, {len(lines) - 1} shapes in {arguments.lef}; {len(reference) - 1} shapes in the reference")
    if not missing and not extra:
        print("PASS  outline and pin shapes as in the reference")
        return 0
    for line in missing[:10]:
        print(f"  reference only: {line}")
    for line in extra[:10]:
        print(f"  layout only:    {line}")
    print(f"FAIL  outline or pin shapes: {len(missing)} reference lines missing, {len(extra)} new")
    return 1


if __name__ == "__main__":
    sys.exit(main())
