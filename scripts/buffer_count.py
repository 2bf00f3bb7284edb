#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Design  # noqa: E402
from yield_report import clock_network  # noqa: E402

REPEATER = re.compile(r"(BUF|HB|INV|CKINV)")
BUFFER = re.compile(r"(BUF|HB)")
REGISTER = re.compile(r"(DFF|SDF|DHL|DLL)")
MEMORY = "fakeram"
HOLD_CELL = re.compile(r"HB([1-4])xp67_")
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")
SPARE = re.compile(r"spare_c\d+_")
RESET_PORTS = ("rst_n", "presetn")
SCAN_ENABLE_PORTS = ("scan_en",)
TRANSIT_INPUTS = re.compile(r"txp_in_")
TRANSIT_UNIT = "u_txp_pipe."

# Instance names that each step gives its cells, first match wins
STEPS = [
    (r"clk_root|clk_centre", "trunk hook"),
    (r"clkbuf_memory_\d+", "memory hook"),
    (r"clkbuf_.*|clkload\d+", "tree builder"),
    (r"hold\d+", "hold repair"),
    (r"(input|output)\d+", "port buffering"),
    (r"rebuffer\d+", "rebuffering"),
    (r"(load_slew|split|wire)\d+", "design repair"),
    (r"(.*\.)?_\d+_|.*\$.*", "synthesis"),
]
STEP_ORDER = [step for _, step in STEPS] + ["unknown"]

PURPOSES = ["clock tree", "reset tree", "scan-enable tree", "transit bus", "hold repair", "port buffers",
            "setup and design repair", "unclassified"]
STEP_PURPOSE = {
    "trunk hook": "clock tree", "memory hook": "clock tree", "tree builder": "clock tree",
    "hold repair": "hold repair", "port buffering": "port buffers",
    "rebuffering": "setup and design repair", "design repair": "setup and design repair",
    "synthesis": "setup and design repair", "unknown": "unclassified",
}
HOLD_SINKS = ["memory input", "scan input", "register input", "logic", "output port"]


def read_lef(paths):
    # {master: (area, {pin: direction})}
    cells = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = dict(re.findall(r"^\s*PIN (\S+)\s*$\s*DIRECTION (\w+)", body, re.M))
            if size:
                cells[name] = (float(size.group(1)) * float(size.group(2)), pins)
    return cells


def step_of(name):
    for pattern, step in STEPS:
        if re.fullmatch(pattern, name):
            return step
    return "unknown"


class Netlist:
    def __init__(self, design, cells, port_directions):
        self.master = {inst: entry[0] for inst, entry in design.components.items()}
        self.output = {}
        self.inputs = defaultdict(dict)
        self.sinks = defaultdict(list)
        self.driver = {}
        missing = set()
        for net, connections in design.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    if port_directions.get(pin) == "OUTPUT":
                        self.sinks[net].append(("PIN", pin))
                    continue
                master = self.master.get(inst)
                if master not in cells:
                    missing.add(master)
                    continue
                pins = cells[master][1]
                if pins.get(pin, pins.get(re.sub(r"\[\d+\]$", "", pin))) == "OUTPUT":
                    self.output[inst] = net
                    self.driver[net] = inst
                else:
                    self.inputs[inst][pin] = net
                    self.sinks[net].append((inst, pin))
        if missing:
            sys.exit(f"error: no LEF view of {', '.join(sorted(str(name) for name in missing))}")

    def is_repeater(self, inst):
        return inst != "PIN" and REPEATER.match(self.master[inst]) is not None

    def cone(self, nets):
        # Nets reached from the given nets through repeaters of any origin
        reached = set()
        pending = [net for net in nets if net]
        while pending:
            net = pending.pop()
            if net in reached:
                continue
            reached.add(net)
            for inst, pin in self.sinks.get(net, []):
                if self.is_repeater(inst) and inst in self.output:
                    pending.append(self.output[inst])
        return reached

    def cone_sinks(self, nets):
        return [(inst, pin) for net in nets for inst, pin in self.sinks.get(net, []) if not self.is_repeater(inst)]

    def downstream(self, inst):
        return self.cone_sinks(self.cone([self.output.get(inst)]))

    def root(self, inst):
        # Driver at the head of a chain of repeaters, or the input port's net
        net = self.inputs[inst].get("A")
        while net in self.driver and self.is_repeater(self.driver[net]):
            net = self.inputs[self.driver[net]].get("A")
        return self.driver.get(net, net)


def reset_tree(netlist, design):
    port_cone = netlist.cone(design.pins[port]["net"] for port in RESET_PORTS if port in design.pins)
    synchronizers = {inst for inst, _ in netlist.cone_sinks(port_cone)
                     if REGISTER.match(netlist.master[inst]) and inst in netlist.output}
    synchronizer_cone = netlist.cone(netlist.output[inst] for inst in synchronizers)

    # Synthesis merges each synchronizer's scan-mode select into the first gates behind it
    gates = {inst for inst, _ in netlist.cone_sinks(synchronizer_cone) + netlist.cone_sinks(port_cone)
             if inst not in synchronizers and inst in netlist.output and not REGISTER.match(netlist.master[inst])}
    tree = port_cone | synchronizer_cone | netlist.cone(netlist.output[inst] for inst in gates)
    return tree, synchronizers, gates


def transit_tree(netlist, design):
    ports = [pin["net"] for name, pin in design.pins.items() if TRANSIT_INPUTS.match(name) and pin["net"]]
    port_cone = netlist.cone(ports)
    stages = {inst for inst in design.components
              if inst.startswith(TRANSIT_UNIT) and REGISTER.match(netlist.master[inst]) and inst in netlist.output}
    first = {inst for inst, pin in netlist.cone_sinks(port_cone) if inst in stages and pin != "SI"}
    return port_cone | netlist.cone(netlist.output[inst] for inst in stages), first, stages - first


def hold_sinks(netlist, inst):
    # The first kind in HOLD_SINKS that the chain feeds, and its pins
    found = defaultdict(set)
    for sink, pin in netlist.downstream(inst):
        if sink == "PIN":
            found["output port"].add((sink, pin))
        elif netlist.master[sink].startswith(MEMORY):
            found["memory input"].add((sink, pin))
        elif REGISTER.match(netlist.master[sink]):
            found["scan input" if pin == "SI" else "register input"].add((sink, pin))
        else:
            found["logic"].add((sink, pin))
    kind = next((kind for kind in HOLD_SINKS if kind in found), "nothing")
    return kind, found.get(kind, set())


def table(rows, header):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(widths[index + 1])
                                                  for index, value in enumerate(row[1:])]
        lines.append("  ".join(cells))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Buffers of a routed DEF by purpose and by the flow step "
                                                 "that inserted them, from instance names and connections.")
    parser.add_argument("design", help="DEF with components and net connections")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    lef_dir = os.path.join(args.platform, "lef")
    cells = read_lef([os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
                      if name.startswith(("asap7sc7p5t_28_", MEMORY))])
    text = open(args.design).read()
    port_directions = dict(re.findall(r"^\s*- (\S+) \+ NET \S+.*?\+ DIRECTION (\w+)",
                                      Design.section(text, "PINS"), re.M))
    del text
    design = Design(args.design)
    if not design.components or not design.nets or not port_directions:
        sys.exit(f"error: {args.design} has no components, nets or pins")
    netlist = Netlist(design, cells, port_directions)

    # TREES
    network = clock_network(design)
    clock = set(network)
    reset, synchronizers, gates = reset_tree(netlist, design)
    scan_enable = netlist.cone(design.pins[port]["net"] for port in SCAN_ENABLE_PORTS if port in design.pins)
    transit, first_stage, second_stage = transit_tree(netlist, design)
    if not clock or not synchronizers or not gates or len(scan_enable) < 2 or not first_stage or not second_stage:
        sys.exit(f"error: a tree is missing: {len(clock)} clock nets, {len(synchronizers)} reset synchronizers, "
                 f"{len(gates)} select gates, {len(scan_enable)} scan-enable nets, "
                 f"{len(first_stage)} and {len(second_stage)} transit stage registers")
    trees = [("clock tree", clock), ("reset tree", reset), ("scan-enable tree", scan_enable),
             ("transit bus", transit)]

    # CLASSIFICATION
    # Inverters count only where a flow step inserted them, because the ones from synthesis are logic.
    # A transit register's output that feeds only the next scan input is a scan hop, not the bus.
    repeaters = {}
    logic_inverters = 0
    spares = 0
    unclassified = Counter()
    for inst, master in netlist.master.items():
        if SPARE.match(inst):
            spares += 1
            continue
        if not REPEATER.match(master):
            continue
        step = step_of(inst)
        if step == "synthesis" and not BUFFER.match(master):
            logic_inverters += 1
            continue
        source = netlist.inputs[inst].get("A")
        purpose = next((name for name, nets in trees if source in nets), STEP_PURPOSE[step])
        if purpose == "transit bus" and all(pin == "SI" for _, pin in netlist.downstream(inst)):
            purpose = STEP_PURPOSE[step]
        if purpose == "unclassified":
            unclassified[re.sub(r"\d+", "#", inst)] += 1
        repeaters[inst] = (purpose, step)
    if not repeaters:
        sys.exit("error: no buffer found")

    counts = Counter(purpose for purpose, _ in repeaters.values())
    areas = Counter()
    for inst, (purpose, _) in repeaters.items():
        areas[purpose] += cells[netlist.master[inst]][0]
    cross = Counter(repeaters.values())
    total = len(repeaters)
    total_area = sum(areas.values())
    buffers = sum(1 for inst in repeaters if BUFFER.match(netlist.master[inst]))
    standard = sum(1 for inst, master in netlist.master.items()
                   if not PHYSICAL.match(master) and not master.startswith(MEMORY) and not SPARE.match(inst))
    standard_area = sum(cells[master][0] for inst, master in netlist.master.items()
                        if not PHYSICAL.match(master) and not master.startswith(MEMORY) and not SPARE.match(inst))

    # REPORT
    print(f"{args.design}")
    print(f"{standard} standard cells without fill, taps and spares, {standard_area:.1f} um2; {total} of them repeaters "
          f"({buffers} buffers, {total - buffers} inverters from the flow), {total_area:.1f} um2")
    print(f"not counted: {logic_inverters} inverters from synthesis, {spares} spare cells")
    print()
    rows = [[purpose, counts[purpose], f"{areas[purpose]:.1f}", f"{100 * counts[purpose] / total:.1f}%"]
            for purpose in PURPOSES]
    rows.append(["total", total, f"{total_area:.1f}", "100.0%"])
    print(table(rows, ["purpose", "count", "area um2", "share"]))
    print()
    steps = [step for step in STEP_ORDER if any(cross[(purpose, step)] for purpose in PURPOSES)]
    rows = [[purpose] + [cross[(purpose, step)] for step in steps] for purpose in PURPOSES if counts[purpose]]
    rows.append(["total"] + [sum(cross[(purpose, step)] for purpose in PURPOSES) for step in steps])
    print(table(rows, ["purpose by step"] + steps))
    print()
    print("unclassified by prefix: " + (", ".join(f"{prefix} {count}" for prefix, count in unclassified.most_common())
                                        or "none"))

    # DETAILS
    print()
    behind_gates = Counter()
    for inst, (purpose, step) in repeaters.items():
        if purpose == "clock tree":
            root = netlist.root(inst)
            behind_gates["behind a clock gate" if root in netlist.master and netlist.master[root].startswith("ICG")
                         else "from a clock port"] += 1
    leaves = [net for net, leaf in network.items() if leaf]
    leaf_pins = sum(len(netlist.sinks.get(net, [])) for net in leaves)
    print(f"clock tree: {', '.join(f'{count} {where}' for where, count in behind_gates.most_common())}; "
          f"{len(leaves)} leaf nets with {leaf_pins / len(leaves):.1f} clock pins each on average")
    reset_pins = netlist.cone_sinks(reset)
    print(f"reset tree: {len(synchronizers)} synchronizer registers, {len(gates)} select gates, "
          f"{len(reset_pins)} pins at the ends of the tree")
    enable_pins = Counter(pin for _, pin in netlist.cone_sinks(scan_enable))
    print(f"scan-enable tree: {sum(enable_pins.values())} pins at the ends of the tree "
          f"({', '.join(f'{pin} {count}' for pin, count in enable_pins.most_common())})")

    def mean_y(insts):
        return sum(design.components[inst][2][1] for inst in insts) / len(insts)

    sections = Counter()
    section_area = Counter()
    for inst, (purpose, step) in repeaters.items():
        if purpose == "transit bus":
            root = netlist.root(inst)
            section = "stage 1 to stage 2" if root in first_stage else \
                "stage 2 to the pins" if root in second_stage else "pins to stage 1"
            sections[(section, step)] += 1
            section_area[section] += cells[netlist.master[inst]][0]
    print(f"transit bus: stage 1 of {len(first_stage)} registers at a mean y of {mean_y(first_stage):.1f} um, "
          f"stage 2 of {len(second_stage)} at {mean_y(second_stage):.1f} um")
    for section in ("pins to stage 1", "stage 1 to stage 2", "stage 2 to the pins"):
        parts = [f"{step} {count}" for (name, step), count in sorted(sections.items()) if name == section]
        print(f"  {section}: {sum(count for (name, _), count in sections.items() if name == section)} "
              f"of {section_area[section]:.1f} um2 ({', '.join(parts) or 'none'})")

    feeds = Counter()
    fed_area = Counter()
    fed_pins = defaultdict(set)
    roots = Counter()
    for inst, (purpose, step) in repeaters.items():
        if step != "hold repair":
            continue
        kind, pins = hold_sinks(netlist, inst)
        feeds[(kind, purpose)] += 1
        fed_area[kind] += cells[netlist.master[inst]][0]
        fed_pins[kind] |= pins
        root = netlist.root(inst)
        if root in netlist.master:
            roots["register" if REGISTER.match(netlist.master[root]) else "memory" if
                  netlist.master[root].startswith(MEMORY) else "logic"] += 1
        else:
            roots[re.sub(r"\[\d+\]$", "", design.net_ports.get(root, ["?"])[0]) + " port"] += 1
    print("hold buffers by the first of " + ", ".join(HOLD_SINKS) + " that they feed:")
    for kind in HOLD_SINKS + ["nothing"]:
        parts = [f"{purpose} {count}" for (name, purpose), count in sorted(feeds.items()) if name == kind]
        if parts:
            pins = Counter(re.sub(r"\[\d+\]$", "", pin) for _, pin in fed_pins[kind])
            print(f"  {kind}: {sum(count for (name, _), count in feeds.items() if name == kind)} buffers "
                  f"of {fed_area[kind]:.1f} um2 ({', '.join(parts)}) in front of {len(fed_pins[kind])} pins "
                  f"({', '.join(f'{pin} {count}' for pin, count in pins.most_common(4))})")
    units = Counter()
    for inst, (purpose, step) in repeaters.items():
        if purpose == "setup and design repair":
            root = netlist.root(inst)
            units[root.split(".")[0] if root in netlist.master and "." in root else
                  "top level" if root in netlist.master else "ports"] += 1
    print("setup and design repair by the unit of the driver at the head of the chain: "
          + ", ".join(f"{unit} {count}" for unit, count in units.most_common()))
    print("hold buffers by the driver at the head of their chain: "
          + ", ".join(f"{root} {count}" for root, count in roots.most_common()))

    # MEMORY INPUTS
    # A buffer in front of several memories counts in each of their rows and once in the total
    memory_buffers = defaultdict(set)
    memory_fed = defaultdict(set)
    for inst, (purpose, step) in repeaters.items():
        if step != "hold repair":
            continue
        kind, pins = hold_sinks(netlist, inst)
        if kind != "memory input":
            continue
        for memory, pin in pins:
            memory_buffers[memory].add(inst)
            memory_fed[memory].add(pin)
    memories = sorted(inst for inst, master in netlist.master.items() if master.startswith(MEMORY))
    rows = []
    for memory in memories:
        inputs = [pin for pin, net in netlist.inputs[memory].items() if net not in clock]
        rows.append([memory, len(memory_buffers[memory]),
                     f"{sum(cells[netlist.master[inst]][0] for inst in memory_buffers[memory]):.1f}",
                     len(memory_fed[memory]), len(inputs)])
    every = set().union(*memory_buffers.values())
    rows.append(["total", len(every), f"{sum(cells[netlist.master[inst]][0] for inst in every):.1f}",
                 sum(len(pins) for pins in memory_fed.values()), sum(row[4] for row in rows)])
    print()
    print(table(rows, ["memory input hold buffers by memory", "buffers", "area um2", "pins with a buffer", "input pins"]))

    # HOLD CELLS BY STEP
    hold_cells = Counter()
    hold_area = Counter()
    outside = Counter()
    for inst, master in netlist.master.items():
        size = HOLD_CELL.match(master)
        if not size:
            continue
        step = step_of(inst)
        hold_cells[(step, size.group(1))] += 1
        hold_area[step] += cells[master][0]
        if step != "hold repair":
            outside[re.sub(r"\d+", "#", inst)] += 1
    sizes = ["1", "2", "3", "4"]
    steps = [step for step in STEP_ORDER if any(hold_cells[(step, size)] for size in sizes)]
    rows = [[step] + [hold_cells[(step, size)] for size in sizes]
            + [sum(hold_cells[(step, size)] for size in sizes), f"{hold_area[step]:.1f}"] for step in steps]
    rows.append(["total"] + [sum(hold_cells[(step, size)] for step in steps) for size in sizes]
                + [sum(hold_cells.values()), f"{sum(hold_area.values()):.1f}"])
    print()
    print(table(rows, ["HB cells by step"] + [f"HB{size}" for size in sizes] + ["total", "area um2"]))
    print(f"HB cells outside hold repair: {sum(outside.values())} ("
          + (", ".join(f"{prefix} {count}" for prefix, count in outside.most_common()) or "none") + ")")


if __name__ == "__main__":
    main()
