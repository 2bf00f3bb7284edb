import argparse
import collections
import re

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def instances(path):
    with open(path) as file:
        for line in file:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                yield match.group(1), match.group(2).lstrip("\\")


def unit_of(name, depth):
    parts = name.split(".")[:-1]
    return ".".join(parts[:depth]) if parts else "(top)"


def main():
    parser = argparse.ArgumentParser(description="Cells of a flat netlist by unit, from the paths in their names.")
    parser.add_argument("netlist")
    parser.add_argument("--depth", type=int, default=1, help="levels of the path that name a unit")
    arguments = parser.parse_args()

    cells, registers, gates, macros = (collections.Counter() for _ in range(4))
    for master, name in instances(arguments.netlist):
        if PHYSICAL.match(master):
            continue
        unit = unit_of(name, arguments.depth)
        if not master.endswith(("_L", "_R", "_SL", "_SRAM")) or "_ASAP7_" not in master:
            macros[unit] += 1
            continue
        cells[unit] += 1
        if REGISTER.match(master):
            registers[unit] += 1
        if GATE.match(master):
            gates[unit] += 1

    print(f"{'unit':32} {'cells':>8} {'registers':>10} {'gates':>6} {'macros':>7}")
    for unit in sorted(cells.keys() | macros.keys(), key=lambda unit: -cells[unit]):
        print(f"{unit:32} {cells[unit]:8d} {registers[unit]:10d} {gates[unit]:6d} {macros[unit]:7d}")
    print(f"{'total':32} {sum(cells.values()):8d} {sum(registers.values()):10d} {sum(gates.values()):6d} {sum(macros.values()):7d}")


if __name__ == "__main__":
    main()
