#!/usr/bin/env python3
import argparse
import glob
import gzip
import json
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")


def read_directions(lef_files):
    directions = defaultdict(dict)
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def escape(name):
    """Register name as the database keeps it, brackets escaped as read from Verilog."""
    return name.replace("[", "\\[").replace("]", "\\]")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output"):
                self.declare(words[0], words[1])
            elif words[0] in ("wire", "assign"):
                if words[0] == "assign":
                    sys.exit(f"eco_cones: {path}: assign statements are not read")
                continue
            else:
                self.instance(statement, directions)

    def declare(self, kind, rest):
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
        names = []
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            for name in match.group(3).split(","):
                for bit in range(min(high, low), max(high, low) + 1):
                    names.append(f"{clean(name)}[{bit}]")
        else:
            names = [clean(name) for name in rest.split(",")]
        target = self.inputs if kind == "input" else self.outputs
        target.update(names)
        if kind == "input":
            for name in names:
                self.driver[name] = ("port", name)

    def instance(self, statement, directions):
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"eco_cones: {self.path}: cannot read '{statement[:80]}'")
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", body):
            if net.startswith("{"):
                bits = [clean(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    if bit:
                        pins[f"{pin}[{index}]"] = bit
            elif net.strip():
                pins[pin] = clean(net)
        if master not in directions:
            sys.exit(f"eco_cones: {self.path}: no LEF for {master}")
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                sys.exit(f"eco_cones: {self.path}: {master} has no pin {pin}")
            if direction == "OUTPUT":
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def is_state(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))


def read_functions(liberty_files):
    """Boolean function of every output pin, as a Python expression over pins."""
    functions = defaultdict(dict)
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = cell_match.group(1)
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            for pin, function in re.findall(
                    r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(?:(?!pin\s*\().)*?\bfunction\s*:\s*\"([^\"]+)\"", body, re.S):
                expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
                functions[cell][pin] = expression
    return functions


class Signatures:
    """Values of every net over random patterns. Registers, memories, ports
    and clock gates are leaves with patterns drawn from their names, so that
    nets of two netlists with equal values most likely carry one function."""

    def __init__(self, netlist, directions, functions, width):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.mask = (1 << width) - 1
        self.width = width
        self.memo = {}
        self.compiled = {}

    def leaf(self, key):
        return random.Random(key).getrandbits(self.width)

    def evaluate(self, master, pin, values):
        key = (master, pin)
        if key not in self.compiled:
            expression = self.functions.get(master, {}).get(pin)
            if expression is None:
                sys.exit(f"eco_cones: no function for {master} {pin}")
            self.compiled[key] = eval("lambda v: " + expression)
        return self.compiled[key](values) & self.mask

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None:
                self.memo[current] = 0
                stack.pop()
                continue
            name, pin = source
            if name == "port":
                self.memo[current] = self.leaf("port " + pin)
                stack.pop()
                continue
            master, pins = self.netlist.cells[name]
            if SEQUENTIAL.match(master):
                self.memo[current] = self.leaf(f"state {name} {pin}")
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if self.directions[master].get(p) != "OUTPUT"}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.memo[n] for p, n in inputs.items()}
            self.memo[current] = self.evaluate(master, pin, values)
            stack.pop()
        return self.memo[net]

    def next_state(self, name):
        """A register's next state, with a clock gate's enable folded in."""
        master, pins = self.netlist.cells[name]
        data = self.of(pins["D"]) if "D" in pins else 0
        clock = pins.get("CLK")
        source = self.netlist.driver.get(clock) if clock else None
        if source and source[0] != "port":
            gate_master, gate_pins = self.netlist.cells[source[0]]
            if gate_master.startswith("ICG"):
                enable = self.of(gate_pins["ENA"]) | self.of(gate_pins.get("SE", ""))
                own = self.leaf(f"state {name} QN") ^ self.mask
                return (enable & data) | (~enable & own & self.mask)
        return data

    def clock_of(self, name):
        """The clock port behind a register, and its gate if it has one."""
        clock = self.netlist.cells[name][1].get("CLK")
        source = self.netlist.driver.get(clock)
        if source and source[0] != "port":
            return ("gated", source[0])
        return ("port", clock)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the sources that the start database was built from")
    parser.add_argument("--patched", required=True, help="patched design's synthesized netlist")
    parser.add_argument("--layout", required=True, help="netlist written from the start database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--synchronizers", nargs="*", default=[],
                        help="regular expressions of synchronizer registers, which stay plain flip-flops")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--prefix", required=True, help="start of every new net and cell name")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    def files(patterns):
        found = []
        for pattern in patterns:
            found += sorted(glob.glob(pattern))
        return found

    directions = read_directions(files(args.lef))
    functions = read_functions(files(args.liberty))
    base = Netlist(args.base, directions)
    patched = Netlist(args.patched, directions)
    layout = Netlist(args.layout, directions)
    base_values = Signatures(base, directions, functions, args.patterns)
    patched_values = Signatures(patched, directions, functions, args.patterns)
    layout_values = Signatures(layout, directions, functions, args.patterns)

    # WHAT CHANGED
    # A register changes when its next state differs over the patterns or
    # when the patch's new registers reach it. Memories and output ports must
    # not change.
    new_registers = sorted(name for name in patched.cells if patched.is_state(name) and name not in base.cells)
    removed = sorted(name for name in base.cells if base.is_state(name) and name not in patched.cells)
    if removed:
        sys.exit(f"eco_cones: registers removed by the patch are not handled: {removed[:5]}")

    reaches_new = {}

    def depends_on_new(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reaches_new:
                stack.pop()
                continue
            source = patched.driver.get(current)
            if source is None or source[0] == "port":
                reaches_new[current] = False
                stack.pop()
                continue
            name, pin = source
            master, pins = patched.cells[name]
            if SEQUENTIAL.match(master):
                reaches_new[current] = name in new_registers
                stack.pop()
                continue
            inputs = [n for p, n in pins.items() if directions[master].get(p) != "OUTPUT"]
            missing = [n for n in inputs if n not in reaches_new]
            if missing:
                stack.extend(missing)
                continue
            reaches_new[current] = any(reaches_new[n] for n in inputs)
            stack.pop()
        return reaches_new[net]

    changed = []
    for name in sorted(patched.cells):
        if not patched.is_state(name) or name in new_registers:
            continue
        master, pins = patched.cells[name]
        if master.startswith("fakeram"):
            old_pins = base.cells[name][1]
            for pin, net in pins.items():
                if directions[master][pin] != "OUTPUT" and pin != "clk":
                    if base_values.of(old_pins.get(pin, "")) != patched_values.of(net):
                        sys.exit(f"eco_cones: memory input {name}/{pin} changed, which is not handled")
            continue
        if master.startswith("ICG"):
            continue
        differs = base_values.next_state(name) != patched_values.next_state(name)
        if differs or any(depends_on_new(net) for pin, net in pins.items() if directions[master][pin] != "OUTPUT"):
            if base_values.clock_of(name)[0] != "port" or patched_values.clock_of(name)[0] != "port":
                sys.exit(f"eco_cones: changed register {name} is behind a clock gate, which is not handled")
            changed.append(name)
    for port in sorted(patched.outputs):
        if base_values.of(port) != patched_values.of(port) or depends_on_new(port):
            sys.exit(f"eco_cones: output port {port} changed, which is not handled")

    # LAYOUT NETS BY VALUE
    # Only nets of common values serve as cone boundaries: a decode that is
    # rarely true looks like any other rare term over random patterns, so its
    # cone is copied instead.
    low = args.patterns // 50
    high = args.patterns - low
    clock_nets = set()
    for name, (master, pins) in layout.cells.items():
        if SEQUENTIAL.match(master) or master.startswith("ICG"):
            for pin in ("CLK", "clk", "SE", "SI"):
                if pin in pins and not master.startswith("ICG") or pin == "CLK":
                    clock_nets.add(pins.get(pin))
    by_value = {}
    for net in sorted(layout.driver):
        source = layout.driver[net]
        if net in clock_nets or source[0] == "port":
            continue
        if source[0] != "port":
            master = layout.cells[source[0]][0]
            if master.startswith(("ICG", "TIE")) or re.match(r"^(BUF|HB|INV)", master) and net in by_value.values():
                continue
        value = layout_values.of(net)
        if low <= bin(value).count("1") <= high:
            previous = by_value.get(value)
            plain = source[0] != "port" and not re.match(r"^(BUF|HB)", layout.cells[source[0]][0])
            if previous is None or plain and not by_value.get(("plain", value)):
                by_value[value] = net
                if plain:
                    by_value[("plain", value)] = True

    # CONES
    register_nets = {}
    for name in new_registers:
        master, pins = patched.cells[name]
        for pin, net in pins.items():
            if directions[master][pin] == "OUTPUT":
                register_nets[net] = args.prefix + "net_" + re.sub(r"[^\w]", "_", name) + "_" + pin

    # An input port reaches the logic through its input buffer
    def port_net(port):
        loads = layout.loads.get(port, [])
        if len(loads) == 1 and re.match(r"^BUF", layout.cells[loads[0][0]][0]):
            buffer_pins = layout.cells[loads[0][0]][1]
            return next(net for pin, net in buffer_pins.items() if directions[layout.cells[loads[0][0]][0]][pin] == "OUTPUT")
        return port

    copied = {}
    new_nets = {}
    boundary = {}

    def leaf_net(net):
        source = patched.driver.get(net)
        if source is None:
            return None
        name, pin = source
        if name == "port":
            return port_net(pin)
        master = patched.cells[name][0]
        if SEQUENTIAL.match(master) and name in layout.cells:
            return layout.cells[name][1].get(pin)
        return None

    def resolve(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in boundary or current in new_nets:
                stack.pop()
                continue
            if current in register_nets:
                new_nets[current] = register_nets[current]
                stack.pop()
                continue
            found = leaf_net(current)
            if found is None and not depends_on_new(current):
                found = by_value.get(patched_values.of(current))
            if found is not None:
                boundary[current] = found
                stack.pop()
                continue
            source = patched.driver.get(current)
            if source is None:
                sys.exit(f"eco_cones: patched net {current} has no driver")
            gate = source[0]
            master, pins = patched.cells[gate]
            if SEQUENTIAL.match(master):
                sys.exit(f"eco_cones: cone of {net} reaches {master} {gate}, which the layout lacks")
            inputs = [n for p, n in sorted(pins.items()) if directions[master][p] != "OUTPUT"]
            waiting = [n for n in inputs if n not in boundary and n not in new_nets]
            if waiting:
                stack.extend(waiting)
                continue
            copied[gate] = (master, pins)
            for p, n in pins.items():
                if directions[master][p] == "OUTPUT":
                    new_nets[n] = args.prefix + "net_" + re.sub(r"[^\w]", "_", n)
            stack.pop()
        return boundary.get(net, new_nets.get(net))

    connections = []
    clock_hooks = []
    for name in new_registers + changed:
        master, pins = patched.cells[name]
        for pin, net in sorted(pins.items()):
            if directions[master][pin] == "OUTPUT":
                continue
            if pin == "CLK":
                kind, clock = patched_values.clock_of(name)
                if kind != "port":
                    sys.exit(f"eco_cones: new register {name} is behind a clock gate, which is not handled")
                if name in new_registers:
                    clock_hooks.append((name, clock))
                continue
            connections.append((name, pin, resolve(net)))

    # TCL
    synchronizers = [re.compile(pattern) for pattern in args.synchronizers]
    lines = ["set eco_block [ord::get_db_block]", "set eco_db [ord::get_db]", "set eco_new_insts {}",
             "set eco_changed_pins {}", "set eco_old_nets {}", "set eco_clock_hooks {}", "set eco_scan_flops {}", ""]
    lines.append("# NETS")
    for net in sorted(set(new_nets.values())):
        lines.append(f"odb::dbNet_create $eco_block {{{net}}}")
    lines.append("")
    lines.append("# CELLS")
    for gate in sorted(copied):
        master, pins = copied[gate]
        inst = args.prefix + re.sub(r"[^\w]", "_", gate)
        lines.append(f"set inst [odb::dbInst_create $eco_block [$eco_db findMaster {master}] {{{inst}}}]")
        lines.append("lappend eco_new_insts $inst")
        for pin, net in sorted(pins.items()):
            target = new_nets.get(net) if directions[master][pin] == "OUTPUT" else (boundary.get(net) or new_nets.get(net))
            lines.append(f"[$inst findITerm {pin}] connect [$eco_block findNet {{{target}}}]")
    lines.append("")
    lines.append("# NEW REGISTERS")
    scan_flops = []
    for name in new_registers:
        master, pins = patched.cells[name]
        plain = any(pattern.search(name) for pattern in synchronizers)
        layout_master = master
        if not plain and master.startswith("DFFHQN"):
            layout_master = master.replace("DFFHQN", "SDFH")
            scan_flops.append(name)
        elif not plain:
            sys.exit(f"eco_cones: no scan twin for {master} {name}")
        lines.append(f"set inst [odb::dbInst_create $eco_block [$eco_db findMaster {layout_master}] {{{escape(name)}}}]")
        lines.append("lappend eco_new_insts $inst")
        for pin, net in sorted(pins.items()):
            if directions[master][pin] == "OUTPUT":
                lines.append(f"[$inst findITerm {pin}] connect [$eco_block findNet {{{register_nets[net]}}}]")
        if name in scan_flops:
            lines.append("lappend eco_scan_flops $inst")
    lines.append("")
    lines.append("# REGISTER INPUTS")
    for name, pin, net in connections:
        lines.append(f"set iterm [[$eco_block findInst {{{escape(name)}}}] findITerm {pin}]")
        lines.append("lappend eco_changed_pins $iterm")
        lines.append("if {[$iterm getNet] != \"NULL\"} { lappend eco_old_nets [$iterm getNet]; $iterm disconnect }")
        lines.append(f"$iterm connect [$eco_block findNet {{{net}}}]")
    for name, clock in clock_hooks:
        lines.append(f"lappend eco_clock_hooks [list [$eco_block findInst {{{escape(name)}}}] {clock}]")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    # REPORT
    report = {
        "new_registers": new_registers,
        "scan_flops": scan_flops,
        "changed_registers": changed,
        "copied_gates": {gate: copied[gate][0] for gate in sorted(copied)},
        "new_nets": sorted(set(new_nets.values())),
        "boundary_nets": sorted(set(boundary.values())),
        "clock_hooks": clock_hooks,
    }
    json.dump(report, open(args.report, "w"), indent=1)
    print(f"eco_cones: {len(new_registers)} new registers ({len(scan_flops)} scan), {len(changed)} changed registers, "
          f"{len(copied)} gates copied, {len(set(boundary.values()))} layout nets reused at the cone boundary")


if __name__ == "__main__":
    main()
