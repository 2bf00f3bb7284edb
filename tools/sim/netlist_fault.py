import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import read_netlist, trace  # noqa: E402


def escaped(name):
    return name if not name.startswith("\\") else name + " "


def set_pin(text, instance, pin, net):
    start = text.find(" " + escaped(instance) + " (") if instance.startswith("\\") \
        else text.find(" " + instance + " (")
    if start < 0:
        sys.exit(f"instance {instance} not found")
    end = text.index(";", start)
    block = text[start:end]
    replacement = "." + pin + "(" + escaped(net) + ")"
    changed, count = re.subn(r"\." + pin + r"\((\\\S+\s|[^()\s]+)\)", lambda _: replacement, block)
    if count != 1:
        sys.exit(f"{instance}: pin {pin} not found once")
    return text[:start] + changed + text[end:]


def swap_chain_cells(text, cells, first_chain, second_chain):
    chains = trace(cells)

    # Two flops from the middle of their chains, each feeding the next SI directly
    def pick(chain):
        members = chains[chain][0]
        for position in range(len(members) // 2, len(members) - 1):
            name = members[position]
            following = members[position + 1]
            if cells[following][1]["SI"] == cells[name][1]["QN"]:
                return name, following
        sys.exit(f"chain {chain}: no direct link to swap")

    first, first_next = pick(first_chain)
    second, second_next = pick(second_chain)
    first_input = cells[first][1]["SI"]
    second_input = cells[second][1]["SI"]
    text = set_pin(text, first, "SI", second_input)
    text = set_pin(text, second, "SI", first_input)
    text = set_pin(text, first_next, "SI", cells[second][1]["QN"])
    text = set_pin(text, second_next, "SI", cells[first][1]["QN"])
    print(f"swapped {first} (chain {first_chain}) with {second} (chain {second_chain})")
    return text


def drop_reset(text, cells, port):
    # The flop behind the port takes its own output, so it never leaves its start value.
    net = port
    for _ in range(8):
        drivers = [name for name, (master, pins) in cells.items()
                   if any(pin in ("Y", "QN", "Q") and value == net for pin, value in pins.items())]
        if len(drivers) != 1:
            sys.exit(f"{net}: {len(drivers)} drivers")
        master, pins = cells[drivers[0]]
        if master.startswith(("DFF", "SDF")):
            output = pins.get("QN", pins.get("Q"))
            print(f"{drivers[0]} ({master}) now takes its own output")
            return set_pin(text, drivers[0], "D", output)
        net = pins.get("A", "")
    sys.exit(f"no flop found behind {port}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--swap", nargs=2, type=int, metavar="CHAIN")
    parser.add_argument("--hold", metavar="PORT")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    cells = read_netlist(arguments.netlist)
    if arguments.swap:
        text = swap_chain_cells(text, cells, *arguments.swap)
    if arguments.hold:
        text = drop_reset(text, cells, arguments.hold)
    open(arguments.output, "w").write(text)


if __name__ == "__main__":
    main()
