import argparse
import collections
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(SRAM|SL|L|R)$")
# Spare cells are LVT by choice and would dilute the share, so they stay out
SPARE = re.compile(r"^\\?spare_c\d+_")


def masters_in_verilog(path):
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*(\w+_ASAP7_75t_\w+)\s+(\S+)", line)
            if match and not SPARE.match(match.group(2)):
                yield match.group(1)


def masters_in_def(path):
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\w+)", line)
                if match and not SPARE.match(match.group(1)):
                    yield match.group(2)


def count(masters):
    flavours = collections.Counter()
    for master in masters:
        match = CELL.match(master)
        if match and not PHYSICAL.match(master):
            flavours[FLAVOURS[match.group(2)]] += 1
    return flavours


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT among the logic cells of a netlist or DEF.")
    parser.add_argument("design", help="gate-level Verilog or DEF")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    reader = masters_in_def if arguments.design.endswith(".def") else masters_in_verilog
    flavours = count(reader(arguments.design))
    total = sum(flavours.values())
    if not total:
        sys.exit(f"{arguments.design}: no standard cells found")

    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"{flavour:5} {flavours[flavour]:8d} {100.0 * flavours[flavour] / total:6.1f}%")
    share = 100.0 * flavours["SLVT"] / total
    print(f"total {total:8d}")
    if share > arguments.limit:
        print(f"FAIL: SLVT share {share:.1f}% is over {arguments.limit:g}%")
        sys.exit(1)
    print(f"PASS: SLVT share {share:.1f}% is within {arguments.limit:g}%")


if __name__ == "__main__":
    main()
