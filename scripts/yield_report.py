#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Design, read_yield_rules, supply_shapes, via_definitions  # noqa: E402
from floorplan import parse_lef_sizes  # noqa: E402

TRUNK_LAYERS = ("M5", "M6")
PIN_ACCESS = 0.5                    # um of wire below M5 allowed between a via stack and an M1 pin
SITE_WIDTH = 0.054
FILLERS = ("FILLER",)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
EXAMPLES = 3
LOW_LAYERS = ("M1", "M2", "M3", "M4", "V1", "V2", "V3", "V4")
TOUCH = 1e-6

# DEF orientation as a map of a point in the cell's frame, for a cell of width w and height h
ORIENTATIONS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


def layer_widths(lef_paths):
    widths = {}
    for path in lef_paths:
        text = open(path).read()
        for name, body in re.findall(r"^LAYER (M\d)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            match = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
            if match:
                widths[name] = float(match.group(1))
    return widths


def lef_pins(lef_paths):
    # {master: {pin: [(layer, x1, y1, x2, y2)]}} in the cell's own frame
    macros = {}
    for path in lef_paths:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            pins = macros.setdefault(macro, {})
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
                boxes = pins.setdefault(pin, [])
                layer = None
                for name, rect in re.findall(r"\bLAYER (\S+)\s*;|\bRECT ([-\d.\s]+?)\s*;", pin_body):
                    if name:
                        layer = name
                    else:
                        boxes.append((layer, *(float(value) for value in rect.split())))
    return macros


def placed(layer, x1, y1, x2, y2, size, location, orient):
    if orient not in ORIENTATIONS:
        raise SystemExit(f"yield_report: orientation {orient} not handled")
    transform = ORIENTATIONS[orient]
    ax, ay = transform(x1, y1, *size)
    bx, by = transform(x2, y2, *size)
    return (layer, location[0] + min(ax, bx), location[1] + min(ay, by),
            location[0] + max(ax, bx), location[1] + max(ay, by), "pin")


def port_shapes(def_text, dbu):
    # {net: [shape]} for the block's own pins
    ports = defaultdict(list)
    for body in re.findall(r"^\s*- (.*?);", Design.section(def_text, "PINS"), re.M | re.S):
        net = re.search(r"\+ NET (\S+)", body)
        if not net:
            continue
        for port in re.split(r"\+ PORT\b", body):
            location = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not location:
                continue
            # A port turns about its own origin, so it is placed as a cell of no size
            origin = (int(location.group(1)) / dbu, int(location.group(2)) / dbu)
            for layer, *box in re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                                          r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                ports[net.group(1).replace("\\", "")].append(
                    placed(layer, *(int(value) / dbu for value in box), (0, 0), origin, location.group(3)))
    return ports


def net_pin_shapes(design, pins, sizes, ports, net):
    found = list(ports.get(net, []))
    for inst, pin in design.nets.get(net, []):
        if inst == "PIN":
            continue
        master, _, location, orient = design.components[inst]
        boxes = pins.get(master, {}).get(pin)
        if not boxes or location is None or master not in sizes:
            raise SystemExit(f"yield_report: no placed pin shape for {inst} ({master}) {pin} on {net}")
        found.extend(placed(*box, sizes[master], location, orient) for box in boxes)
    return [shape for shape in found if shape[0] in LOW_LAYERS]


def joins(first, second):
    if first == second:
        return True
    cut, metal = (first, second) if first[0] == "V" else (second, first)
    return cut[0] == "V" and metal[0] == "M" and int(metal[1:]) - int(cut[1:]) in (0, 1)


def groups(boxes):
    # Union of touching boxes on joined layers, swept along x
    parent = list(range(len(boxes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    active = []
    for index in sorted(range(len(boxes)), key=lambda item: boxes[item][1]):
        layer, x1, y1, x2, y2 = boxes[index][:5]
        active = [other for other in active if boxes[other][3] >= x1 - TOUCH]
        for other in active:
            box = boxes[other]
            if box[2] <= y2 + TOUCH and box[4] >= y1 - TOUCH and joins(layer, box[0]):
                parent[root(index)] = root(other)
        active.append(index)
    return [root(index) for index in range(len(boxes))]


def net_routes(def_text):
    # {net: routing text} for every net with wires
    section = Design.section(def_text, "NETS")
    routes = {}
    for body in re.findall(r"^\s*- (.*?);\s*$", section, re.M | re.S):
        name = body.split()[0].replace("\\", "")
        start = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)", body)
        if start:
            routes[name] = body[start.start():]
    return routes


def shapes(route, dbu, widths, vias):
    # (layer, x1, y1, x2, y2, kind) in um, kind is wire, patch or via
    found = []
    for part in re.split(r"\b(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\b", route)[1:]:
        tokens = re.findall(r"\(\s*[^)]*\)|[A-Za-z_][\w\[\]]*|-?\d+", part)
        if not tokens:
            continue
        layer = tokens[0]
        width = widths.get(layer, 0.0)
        index = 1
        if index < len(tokens) and re.fullmatch(r"-?\d+", tokens[index]):
            width = int(tokens[index]) / dbu
            index += 1
        points = []
        last = None
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token.startswith("("):
                values = token.strip("() ").split()
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y)
                points.append(last)
            elif token == "RECT" and index < len(tokens):
                values = [int(value) for value in tokens[index].strip("() ").split()]
                index += 1
                x, y = last
                found.append((layer, (x + values[0]) / dbu, (y + values[1]) / dbu,
                              (x + values[2]) / dbu, (y + values[3]) / dbu, "patch"))
            elif token in vias and last is not None:
                for via_layer, box in vias[token]:
                    found.append((via_layer, (last[0] + box[0]) / dbu, (last[1] + box[1]) / dbu,
                                  (last[0] + box[2]) / dbu, (last[1] + box[3]) / dbu, "via"))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            half = width / 2
            found.append((layer, min(x1, x2) / dbu - half, min(y1, y2) / dbu - half,
                          max(x1, x2) / dbu + half, max(y1, y2) / dbu + half, "wire"))
    return found


def clock_network(design):
    # {net: leaf} for every net reached from the clock ports through buffers,
    # inverters and clock gates
    loads = defaultdict(list)
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst != "PIN" and pin not in OUTPUT_PINS and not pin.startswith("rd_out"):
                loads[net].append((inst, pin))
    network = {}
    pending = [design.pins[port]["net"] for port in ("clk", "pclk") if port in design.pins]
    while pending:
        net = pending.pop()
        if net is None or net in network:
            continue
        leaf = True
        for inst, pin in loads[net]:
            master = design.components.get(inst, ("",))[0]
            if master.startswith("ICG") and pin == "CLK":
                leaf = False
                pending.append(design.pin_nets.get((inst, "GCLK")))
            elif re.match(r"(BUF|INV|CKINV|HB)", master) and pin == "A":
                leaf = False
                pending.append(design.pin_nets.get((inst, "Y")))
            elif not (pin == "CLK" or (master.startswith("fakeram") and pin == "clk")):
                leaf = False
        network[net] = leaf
    return network


def shape_length(x1, y1, x2, y2, kind):
    # A Manhattan wire is one width across, so its centre line is the long side less the short one
    long_side, short_side = max(x2 - x1, y2 - y1), min(x2 - x1, y2 - y1)
    return long_side - short_side if kind == "wire" else long_side


def check_clock_layers(design, routes, dbu, widths, vias, pins, sizes, ports):
    network = clock_network(design)
    upper = [net for net, leaf in network.items() if not leaf]
    faults = []
    landings = defaultdict(lambda: [0, 0.0])
    longest = None
    trunk_length = 0.0
    low_only = []
    stranded = []
    for net in upper:
        net_trunk = net_low = 0.0
        low = []
        net_landings = []
        for shape in shapes(routes.get(net, ""), dbu, widths, vias):
            layer, x1, y1, x2, y2, kind = shape
            if layer in LOW_LAYERS:
                low.append(shape)
            if kind == "via":
                continue
            if layer in TRUNK_LAYERS:
                net_trunk += shape_length(x1, y1, x2, y2, kind)
                continue
            if not re.fullmatch(r"M[1-4]", layer):
                continue
            extent = max(x2 - x1, y2 - y1)
            if extent < PIN_ACCESS:
                landings[layer][0] += 1
                landings[layer][1] += shape_length(x1, y1, x2, y2, kind)
                net_low += shape_length(x1, y1, x2, y2, kind)
                net_landings.append(len(low) - 1)
                if longest is None or extent > longest[0]:
                    longest = (extent, layer, net, kind, x1, y1, x2, y2)
            else:
                faults.append(f"{net} {kind} on {layer}, {extent:.3f} um, from ({x1:.3f}, {y1:.3f}) "
                              f"to ({x2:.3f}, {y2:.3f})")
        trunk_length += net_trunk
        if net in routes and net_trunk == 0:
            low_only.append((net_low, net))

        # Landing to pin
        if net_landings:
            boxes = low + net_pin_shapes(design, pins, sizes, ports, net)
            roots = groups(boxes)
            reached = set(roots[len(low):])
            for index in net_landings:
                if roots[index] not in reached:
                    layer, x1, y1, x2, y2, kind = low[index]
                    stranded.append(f"{net} {kind} on {layer}, {max(x2 - x1, y2 - y1):.3f} um, "
                                    f"from ({x1:.3f}, {y1:.3f}) to ({x2:.3f}, {y2:.3f})")
    unrouted = [net for net in upper if net not in routes]
    return network, upper, landings, longest, trunk_length, sorted(low_only), faults, unrouted, stranded


def hop(design, net):
    # driver first, then loads, by master and pin
    ends = [f"port {pin}" if inst == "PIN" else f"{design.components[inst][0]} {pin}"
            for inst, pin in sorted(design.nets.get(net, []),
                                    key=lambda item: item[0] != "PIN" and item[1] not in OUTPUT_PINS)]
    return f"{ends[0]} to {', '.join(ends[1:])}"


def check_padding(design, sizes, padded):
    rows = defaultdict(list)
    for name, (master, status, location, orient) in design.components.items():
        if location is None or master not in sizes or master.startswith("fakeram"):
            continue
        rows[round(location[1], 3)].append((location[0], location[0] + sizes[master][0], name, master))
    count = 0
    faults = []
    for cells in rows.values():
        cells.sort()
        for index, (left, right, name, master) in enumerate(cells):
            if master not in padded:
                continue
            count += 1
            neighbours = []
            if index > 0:
                neighbours.append((left - cells[index - 1][1], cells[index - 1]))
            if index + 1 < len(cells):
                neighbours.append((cells[index + 1][0] - right, cells[index + 1]))
            for gap, neighbour in neighbours:
                if gap < SITE_WIDTH - 1e-3 and not neighbour[3].startswith(FILLERS):
                    faults.append(f"{name} ({master}) beside {neighbour[2]} ({neighbour[3]}), gap {gap:.3f} um")
    return count, faults


def reserved_hits(all_shapes, tracks):
    faults = []
    for layer, direction, offset, pitch, width, period in tracks:
        offset, pitch, width, period = float(offset), float(pitch), float(width), int(period)
        step = pitch * period
        horizontal = direction == "horizontal"
        for owner, (shape_layer, x1, y1, x2, y2, kind) in all_shapes:
            if shape_layer != layer:
                continue
            low, high = (y1, y2) if horizontal else (x1, x2)
            first = int((low - offset + width / 2) // step)
            centre = offset + first * step
            while centre - width / 2 < high:
                if low < centre + width / 2 - 1e-4 and high > centre - width / 2 + 1e-4:
                    faults.append(f"{owner} {kind} on {layer} track at {centre:.3f}")
                    break
                centre += step
    return faults


def main():
    parser = argparse.ArgumentParser()
    root = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
    parser.add_argument("routed", help="DEF of the routed design")
    parser.add_argument("--yield-rules", default=os.path.join(root, "flow", "generated", "yield_rules.tcl"))
    parser.add_argument("--examples", type=int, default=EXAMPLES, help="faults of each kind to name")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
            if name.startswith(("asap7sc7p5t_28_", "fakeram", "asap7_tech"))]
    sizes = parse_lef_sizes(lefs)
    widths = layer_widths([path for path in lefs if "tech" in path])
    padded, tracks = read_yield_rules(args.yield_rules)

    text = open(args.routed).read()
    design = Design(args.routed)
    dbu = design.dbu
    vias = via_definitions(text, dbu, lefs)
    design.via_definitions = vias
    routes = net_routes(text)
    pins = lef_pins(lefs)
    ports = port_shapes(text, dbu)
    failures = 0

    # CLOCK LAYERS
    network, upper, landings, longest, trunk_length, low_only, faults, unrouted, stranded = check_clock_layers(
        design, routes, dbu, widths, vias, pins, sizes, ports)
    passed = not faults and not unrouted and not low_only and not stranded and bool(upper) and trunk_length > 0
    failures += not passed
    landing_count = sum(count for count, _ in landings.values())
    landing_length = sum(length for _, length in landings.values())
    print(f"{'PASS' if passed else 'FAIL'}  clock layers: {len(network)} clock nets, {len(upper)} above the leaves, "
          f"{len(faults)} trunk wires or patches below M5, {landing_count} landings, {len(unrouted)} unrouted")
    print(f"      rule: on a net above the leaves, a wire or patch on M1 to M4 is a landing if its drawn extent "
          f"is under {PIN_ACCESS} um, and a trunk wire below M5 otherwise")
    print(f"      rule: every net above the leaves has a wire on {' or '.join(TRUNK_LAYERS)}, and every landing "
          f"reaches a pin of its net through shapes below M5")
    if longest:
        extent, layer, net, kind, x1, y1, x2, y2 = longest
        print(f"      longest landing: {extent:.3f} um {kind} on {layer}, net {net}, "
              f"from ({x1:.3f}, {y1:.3f}) to ({x2:.3f}, {y2:.3f})")
    else:
        print("      longest landing: none")
    by_layer = ", ".join(f"{layer} {length:.3f}" for layer, (_, length) in sorted(landings.items()))
    share = f"{100 * landing_length / trunk_length:.2f}%" if trunk_length else "no trunk wire to compare"
    print(f"      landing length: {landing_length:.3f} um below M5 ({by_layer or 'none'}) against "
          f"{trunk_length:.1f} um on {' and '.join(TRUNK_LAYERS)} on the same nets, {share} "
          f"(wires by centre line, patches by long side)")
    if low_only:
        length, net = low_only[-1]
        print(f"      no wire on {' or '.join(TRUNK_LAYERS)}: {len(low_only)} of the nets above the leaves, "
              f"with at most {length:.3f} um of landings each ({net})")
        for length, net in low_only[:args.examples]:
            print(f"      {net} has no trunk, {length:.3f} um of landings from {hop(design, net)}")
    print(f"      landings that reach no pin: {len(stranded)} of {landing_count}")
    for fault in stranded[:args.examples]:
        print(f"      {fault} reaches no pin")
    for fault in faults[:args.examples]:
        print(f"      {fault}")

    # PADDING
    count, faults = check_padding(design, sizes, padded)
    passed = count > 0 and not faults
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'}  padding: {count} padded cells, {len(faults)} with a cell other than "
          f"filler in the gap")
    for fault in faults[:EXAMPLES]:
        print(f"      {fault}")

    # RESERVED TRACKS
    all_shapes = []
    for net, route in routes.items():
        all_shapes.extend((net, shape) for shape in shapes(route, dbu, widths, vias))
    all_shapes.extend(("supply", (*shape, "special")) for shape in supply_shapes(design))
    faults = reserved_hits(all_shapes, tracks)
    layers = {entry[0] for entry in tracks}
    counted = sum(1 for _, shape in all_shapes if shape[0] in layers)
    passed = bool(tracks) and counted > 0 and not faults
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'}  reserved tracks: {counted} shapes on {' '.join(sorted(layers))}, "
          f"{len(faults)} on a reserved track")
    for fault in faults[:EXAMPLES]:
        print(f"      {fault}")

    print(f"{failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
