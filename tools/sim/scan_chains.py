import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
CHAINS = 16


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    cells = {}
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "module"):
            continue
        master, name, pins = match.groups()
        cells[name.strip()] = (master, {pin: (net or "").strip() for pin, net in PIN.findall(pins)})
    return cells


def is_flop(master):
    return master.startswith("SDF")


# A spare flop stays out of the chains only while every input sits on its
# cluster's tie net
def is_tied_spare(name, pins):
    return (re.match(r"spare_c\d+_flop\d+$", name) is not None
            and all(re.match(r"spare_c\d+_low$", pins.get(pin, "")) for pin in ("CLK", "D", "SE", "SI")))


def is_repeater(master):
    return re.match(r"^(BUF|HB|INV|CKINV)", master) is not None


def trace(cells):
    sinks = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if net and pin in ("A", "SI"):
                sinks[net].append((name, pin))

    # FOLLOW ONE LINK
    # From a net, through buffers and inverters, to the next SI pin or the
    # scan_out port. Functional loads on the way are left behind.
    def follow(net, chain):
        found = []
        inversions = {net: 0}
        queue = [net]
        while queue:
            current = queue.pop()
            if current == f"scan_out[{chain}]":
                found.append(("port", current, inversions[current]))
            for name, pin in sinks[current]:
                master, pins = cells[name]
                if pin == "SI" and is_flop(master):
                    found.append(("flop", name, inversions[current]))
                elif pin == "A" and is_repeater(master):
                    output = pins.get("Y", "")
                    if output and output not in inversions:
                        inversions[output] = inversions[current] + (1 if "INV" in master else 0)
                        queue.append(output)
        return found

    chains = []
    for chain in range(CHAINS):
        members = []
        inverters = 0
        net = f"scan_in[{chain}]"
        while True:
            found = follow(net, chain)
            if len(found) != 1:
                sys.exit(f"chain {chain}: {len(found)} links after {len(members)} flops ({net})")
            kind, name, inversions = found[0]
            inverters += inversions
            if kind == "port":
                break
            if name in members:
                sys.exit(f"chain {chain}: loop at {name}")
            members.append(name)
            net = cells[name][1].get("QN", "")
            if not net:
                sys.exit(f"chain {chain}: {name} has no QN")
        chains.append((members, inverters))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--hex", required=True, help="lengths and inversions for the bench")
    parser.add_argument("--order", help="flop names in shift order")
    arguments = parser.parse_args()

    cells = read_netlist(arguments.netlist)
    spares = sum(1 for name, (master, pins) in cells.items() if is_flop(master) and is_tied_spare(name, pins))
    flops = sum(1 for master, _ in cells.values() if is_flop(master)) - spares
    chains = trace(cells)
    chained = sum(len(members) for members, _ in chains)
    if chained != flops:
        sys.exit(f"{flops} scan flops, {chained} in chains, {spares} tied spare flops left out")

    # Each SDFH cell inverts from SI to QN, so the output is inverted when
    # the flops and inverters together are odd.
    with open(arguments.hex, "w") as out:
        for members, inverters in chains:
            out.write(f"{len(members):05x}{(len(members) + inverters) % 2:01x}\n")
    if arguments.order:
        with open(arguments.order, "w") as out:
            for chain, (members, _) in enumerate(chains):
                for position, name in enumerate(members):
                    out.write(f"{chain} {position} {name}\n")
    for chain, (members, inverters) in enumerate(chains):
        print(f"chain {chain:2d}: {len(members):5d} flops, {inverters} inverters, "
              f"{'inverting' if (len(members) + inverters) % 2 else 'not inverting'}")
    print(f"{flops} scan flops, all in {CHAINS} chains, {spares} tied spare flops left out")


if __name__ == "__main__":
    main()
