import collections
import os
import re

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((\\\S+\s|[^()\s]+)\s*\)")


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# CLOCK NETWORK FROM THE NETLIST
def read_netlist(name):
    with open(name) as netlist:
        text = netlist.read()
    cells, inputs, drivers = {}, {}, {}
    for cell, instance, pins in INSTANCE.findall(text):
        instance = unescape(instance)
        cells[instance] = cell
        for pin, net in PIN.findall(pins):
            net = unescape(net)
            if (pin == "Y" and cell.startswith("BUF")) or (pin == "GCLK" and cell.startswith("ICG")):
                drivers[net] = instance
            elif (pin == "A" and cell.startswith("BUF")) or pin == "CLK":
                inputs[instance] = net
    return cells, inputs, drivers


def chain(register, cells, inputs, drivers):
    found = []
    net = inputs.get(register)
    while net in drivers and len(found) < 32:
        stage = drivers[net]
        found.append(stage)
        net = inputs.get(stage)
    return found


def classify(start, end, netlist):
    cells = netlist[0]
    launch, capture = chain(start, *netlist), chain(end, *netlist)
    if not launch or not capture:
        return "port or unclocked"
    if launch[0] == capture[0]:
        return "shared driver"
    shared = next((stage for stage in launch if stage in capture), None)
    if not shared:
        return "apart"
    depth = max(launch.index(shared), capture.index(shared))
    gated = [stage for stage in launch[:launch.index(shared)] + capture[:capture.index(shared)]
             if cells[stage].startswith("ICG")]
    if depth <= 2 and gated:
        return "gate groups on one leaf"
    if depth <= 1:
        return "one leaf, ungated"
    return "apart"


# WORST SETUP PATH OF EACH ENDPOINT FROM SIGN-OFF
def endpoints(name, limit):
    worst = {}
    with open(name) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[:4] != ["slack", "max", "setup", "0"]:
                continue
            slack = float(fields[4]) * 1e3
            end = fields[5].rsplit("/", 1)[0]
            start = fields[6].rsplit("/", 1)[0]
            if end not in worst or slack < worst[end][0]:
                worst[end] = (slack, start)
    return {end: value for end, value in worst.items() if value[0] < limit}


if __name__ == "__main__":
    limit = float(os.environ.get("CLOCK_CLASSES_LIMIT", "150"))
    netlist = read_netlist(os.environ["CLOCK_CLASSES_NETLIST"])
    cells, inputs, drivers = netlist

    gates = [name for name, cell in cells.items() if cell.startswith("ICG")]
    feeding = collections.Counter(drivers.get(inputs.get(gate)) for gate in gates)
    print(f"{len(gates)} clock gates on {len(feeding)} tree buffers, {len(gates) / len(feeding):.1f} a buffer")

    found = endpoints(os.environ["CLOCK_CLASSES_FACTS"], limit)
    table = collections.defaultdict(list)
    for end, (slack, start) in found.items():
        table[classify(start, end, netlist)].append(slack)
    print(f"{len(found)} endpoints under {limit:.0f} ps")
    for label, slacks in sorted(table.items(), key=lambda item: min(item[1])):
        print(f"{label:26s} {len(slacks):6d}  worst {min(slacks):6.1f}  mean {sum(slacks) / len(slacks):6.1f}")
