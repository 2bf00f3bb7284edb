#!/usr/bin/env python3
"""Metal-only ECO on spare cells, as edits of the final DEF.

apply:  reconnect the pins that a connection list names, drop the routing of
        every net whose pins change, and list those nets
splice: put the routing of those nets, routed in a scratch session, back
        into the patched DEF, leaving every other line as it was
"""
import argparse
import re
import sys

UPPER_LAYERS = ("M5", "M6", "M7", "M8", "M9", "Pad", "V4", "V5", "V6", "V7", "V8", "V9")


def fail(message):
    sys.exit(f"spare_eco: {message}")


# DEF SECTIONS
def read_sections(path):
    lines = open(path).read().split("\n")
    marks = {}
    for index, line in enumerate(lines):
        for section in ("NETS", "VIAS", "COMPONENTS"):
            if line.startswith(section + " ") and section not in marks:
                marks[section] = index
            if line.startswith("END " + section):
                marks["END " + section] = index
    for section in ("NETS", "VIAS", "COMPONENTS"):
        if section not in marks or "END " + section not in marks:
            fail(f"{path} has no {section} section")
    return lines, marks


def net_entries(lines, start, end):
    """Each net as (name, first line, last line), in file order."""
    entries = []
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.startswith("    - "):
            fail(f"unexpected line {index + 1} in NETS: {line[:60]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries.append((line.split()[1], first, index))
        index += 1
    return entries


def split_entry(text):
    """Name, pin list and the options before the routing of one net entry."""
    body = text.strip()
    if not body.startswith("- ") or not body.endswith(";"):
        fail(f"net entry not understood: {body[:80]}")
    body = body[2:-1]
    routed = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", body)
    head = body[:routed.start()] if routed else body
    name = head.split()[0]
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    first_option = head.find("+")
    options = head[first_option:].split() if first_option >= 0 else []
    return name, pins, " ".join(options)


def format_entry(name, pins, options):
    lines = []
    line = f"    - {name}"
    for instance, pin in pins:
        item = f" ( {instance} {pin} )"
        if len(line) + len(item) > 200:
            lines.append(line)
            line = "     "
        line += item
    if options:
        line += " " + options
    lines.append(line + " ;")
    return lines


# WIRES
# Wire widths in nm of ASAP7's technology LEF; a regular wire extends half
# its width past each end point
DEFAULT_WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}


def non_default_rules(lines):
    """Width and spacing of each layer, by rule name."""
    rules = {}
    text = "\n".join(lines)
    section = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if section:
        for name, body in re.findall(r"- (\S+)(.*?);", section.group(1), re.S):
            rules[name] = {layer: (int(width), int(spacing)) for layer, width, spacing in
                           re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", body)}
    return rules


def wire_rects(text, widths):
    """Rectangles of the path segments and patches of one net's routing."""
    rects = []
    for statement in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        fields = re.match(r"\s*(M\d)\s+(.*)", statement, re.S)
        if not fields or fields.group(1) not in widths:
            continue
        layer, rest = fields.groups()
        half = widths[layer] // 2
        patch = re.search(r"\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest)
        if patch:
            x, y, x1, y1, x2, y2 = map(int, patch.groups())
            rects.append((layer, (x + x1, y + y1, x + x2, y + y2)))
            continue
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", rest)
        previous = None
        for x, y in points:
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous:
                rects.append((layer, (min(previous[0], x) - half, min(previous[1], y) - half,
                                      max(previous[0], x) + half, max(previous[1], y) + half)))
            previous = (x, y)
    return rects


# Margin round a rule fault that the next routing round keeps clear, in nm
KEEPOUT_GROW = 0


# CONNECTION LIST
def read_connections(path):
    connections = []
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 4:
            fail(f"{path}:{number}: want instance, pin, net before (or -) and net after")
        connections.append(tuple(fields) + (number,))
    if not connections:
        fail(f"{path} lists no connection")
    return connections


def apply(args):
    lines, marks = read_sections(args.defin)
    connections = read_connections(args.connections)

    components = {}
    for line in lines[marks["COMPONENTS"] + 1:marks["END COMPONENTS"]]:
        if line.startswith("    - "):
            fields = line.split()
            components[fields[1]] = fields[2]

    entries = net_entries(lines, marks["NETS"], marks["END NETS"])
    nets = {}
    for name, first, last in entries:
        _, pins, options = split_entry("\n".join(lines[first:last + 1]))
        nets[name] = [pins, options, first, last]

    # Check every change against the database before making any
    pin_net = {}
    for name, (pins, _, _, _) in nets.items():
        for pin in pins:
            pin_net[pin] = name
    touched = []
    new_nets = []
    for instance, pin, before, after, number in connections:
        if instance not in components:
            fail(f"line {number}: no instance {instance}")
        now = pin_net.get((instance, pin), "-")
        if now != before:
            fail(f"line {number}: {instance} {pin} is on {now}, not on {before}")
        if after != "-" and after not in nets and after not in new_nets:
            new_nets.append(after)
        for net in (before, after):
            if net != "-" and net not in touched:
                touched.append(net)

    for name in new_nets:
        nets[name] = [[], "+ USE SIGNAL", None, None]
    for instance, pin, before, after, _ in connections:
        if before != "-":
            nets[before][0].remove((instance, pin))
        if after != "-":
            nets[after][0].append((instance, pin))

    # Touched nets lose their routing; a net left with no pin is an error
    replaced = {}
    for name in touched:
        pins, options, _, _ = nets[name]
        if not pins:
            fail(f"net {name} is left with no pin")
        replaced[name] = format_entry(name, pins, options)

    out = []
    for index, line in enumerate(lines[:marks["NETS"]]):
        out.append(line)
    out.append(f"NETS {len(entries) + len(new_nets)} ;")
    for name, first, last in entries:
        if name in replaced:
            out.extend(replaced[name])
        else:
            out.extend(lines[first:last + 1])
    for name in new_nets:
        out.extend(replaced[name])
    out.extend(lines[marks["END NETS"]:])
    open(args.out, "w").write("\n".join(out))
    open(args.nets, "w").write("\n".join(touched) + "\n")
    print(f"spare_eco: {len(connections)} pins reconnected, {len(new_nets)} new nets, "
          f"{len(touched)} nets to route: {' '.join(touched)}")


def splice(args):
    lines, marks = read_sections(args.defin)
    routed_lines, routed_marks = read_sections(args.routed)
    touched = [name for name in open(args.nets).read().split() if name]

    routed = {}
    for name, first, last in net_entries(routed_lines, routed_marks["NETS"], routed_marks["END NETS"]):
        if name in touched:
            routed[name] = routed_lines[first:last + 1]
    status = 0
    for name in touched:
        if name not in routed:
            fail(f"net {name} is not in {args.routed}")
        text = "\n".join(routed[name])
        if "ROUTED" not in text:
            print(f"FAIL  {name} has no routing")
            status = 1
        upper = sorted({layer for layer in re.findall(r"\b(M\d|V\d|Pad)\b", text) if layer in UPPER_LAYERS}
                       | {via for via in re.findall(r"\b(VIA\d\d\w*|via\d_\w+)\b", text)
                          if re.match(r"(VIA|via)([4-9])", via)})
        if upper:
            print(f"FAIL  {name} uses {' '.join(upper)}")
            status = 1

    # Outside the window the neighbours' wires were not held, so every
    # point of the new routing must lie inside it
    window = [int(value) for value in open(args.window).read().split()]
    if len(window) != 4:
        fail(f"{args.window} not understood")
    for name in touched:
        wiring = re.sub(r"RECT \([^)]*\)", "", "\n".join(routed[name]))
        points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+)", wiring)]
        outside = [point for point in points if not (window[0] <= point[0] <= window[2]
                                                      and window[1] <= point[1] <= window[3])]
        if outside:
            print(f"FAIL  {name} leaves the window at {outside[0]}")
            status = 1

    # Spacing to the wires of nets with a non-default rule, which the router
    # saw as special boxes grown by the rule's extra spacing
    rules = non_default_rules(lines)
    held = {}
    for name, first, last in net_entries(lines, marks["NETS"], marks["END NETS"]):
        text = "\n".join(lines[first:last + 1])
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
        if rule and name not in touched:
            held[name] = (rule.group(1), wire_rects(text, {layer: width for layer, (width, _) in
                                                           rules[rule.group(1)].items()}))
    closest = None
    for name in touched:
        for layer, box in wire_rects("\n".join(routed[name]), DEFAULT_WIDTH):
            for other, (rule, rects) in held.items():
                need = rules[rule].get(layer, (0, 0))[1]
                for other_layer, other_box in rects:
                    if other_layer != layer:
                        continue
                    gap = max(other_box[0] - box[2], box[0] - other_box[2], other_box[1] - box[3], box[1] - other_box[3])
                    if gap < need:
                        print(f"FAIL  {name} on {layer} {gap} nm from {other}, whose rule {rule} asks {need}")
                        status = 1
                    if closest is None or gap - need < closest[0]:
                        closest = (gap - need, name, other, layer, gap)
    if closest:
        print(f"spare_eco: closest approach to a non-default-rule net: {closest[1]} {closest[4]} nm from "
              f"{closest[2]} on {closest[3]}")

    # Vias that the router generated join the VIAS section
    vias = {line.split()[1]: line for line in lines[marks["VIAS"] + 1:marks["END VIAS"]] if line.startswith("    - ")}
    new_vias = []
    for line in routed_lines[routed_marks["VIAS"] + 1:routed_marks["END VIAS"]]:
        if line.startswith("    - ") and line.split()[1] not in vias:
            used = any(re.search(r"\b%s\b" % re.escape(line.split()[1]), "\n".join(text)) for text in routed.values())
            if used:
                new_vias.append(line)

    out = []
    entries = net_entries(lines, marks["NETS"], marks["END NETS"])
    index = 0
    while index < len(lines):
        line = lines[index]
        if index == marks["VIAS"]:
            out.append(f"VIAS {len(vias) + len(new_vias)} ;")
        elif index == marks["END VIAS"]:
            out.extend(new_vias)
            out.append(line)
        elif index == marks["NETS"]:
            out.append(line)
            for name, first, last in entries:
                out.extend(routed[name] if name in routed else lines[first:last + 1])
            index = marks["END NETS"]
            out.append(lines[index])
        else:
            out.append(line)
        index += 1
    # Router faults on the touched nets. The others lie between held nets,
    # whose wires turn into special boxes in the scratch session.
    report = open(args.drc).read()
    if report.strip() and "violation type:" not in report:
        fail(f"{args.drc} not understood")
    faults = report.split("violation type:")[1:]
    own = [fault for fault in faults
           if any(re.search(r"net:%s(\s|$)" % re.escape(name), fault) for name in touched)]
    for fault in own:
        print("FAIL  router: " + " ".join(fault.split()))
        status = 1
    print(f"spare_eco: {len(own)} router faults on the touched nets, {len(faults) - len(own)} between held nets")
    antenna = open(args.antenna).read()
    if antenna.strip():
        print(f"FAIL  antenna: {' '.join(antenna.split())[:300]}")
        status = 1

    open(args.out, "w").write("\n".join(out))
    print(f"spare_eco: routing of {len(routed)} nets spliced, {len(new_vias)} vias added")
    if status:
        fail("a touched net is unrouted, uses M5 or above, or breaks a rule")


def check(args):
    """Rule faults of the spliced layout that touch a rerouted net."""
    touched = [name for name in open(args.nets).read().split() if name]
    report = open(args.drc).read()
    if report.strip() and "violation type:" not in report:
        fail(f"{args.drc} not understood")
    faults = report.split("violation type:")[1:]
    own = [fault for fault in faults
           if any(re.search(r"net:%s(\s|$)" % re.escape(name), fault) for name in touched)]
    for fault in own:
        print("FAIL  rules: " + " ".join(fault.split()))
    print(f"spare_eco: {len(own)} rule faults on the touched nets in the window, {len(faults) - len(own)} others")
    if own and args.keepout:
        # Each fault's box, the gap between the two shapes, is kept clear in the next round
        with open(args.keepout, "a") as out:
            for fault in own:
                box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", fault)
                if not box:
                    fail(f"fault not understood: {' '.join(fault.split())}")
                x1, y1, x2, y2 = (round(float(value) * 1000) for value in box.groups()[:4])
                out.write(f"{box.group(5)} {x1 - KEEPOUT_GROW} {y1 - KEEPOUT_GROW} {x2 + KEEPOUT_GROW} "
                          f"{y2 + KEEPOUT_GROW}\n")
    if own:
        fail("the spliced layout breaks a rule on a touched net")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("apply")
    step.add_argument("defin")
    step.add_argument("connections")
    step.add_argument("--out", required=True)
    step.add_argument("--nets", required=True)
    step = commands.add_parser("splice")
    step.add_argument("defin")
    step.add_argument("routed")
    step.add_argument("--nets", required=True)
    step.add_argument("--drc", required=True)
    step.add_argument("--antenna", required=True)
    step.add_argument("--window", required=True, help="the scratch session's window, in database units")
    step.add_argument("--out", required=True)
    step = commands.add_parser("check")
    step.add_argument("drc", help="rule check of the window on the spliced layout")
    step.add_argument("--nets", required=True)
    step.add_argument("--keepout", help="file to which each fault's box is added for the next round")
    args = parser.parse_args()
    {"apply": apply, "splice": splice, "check": check}[args.command](args)


if __name__ == "__main__":
    main()
