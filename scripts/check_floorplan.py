#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan import BANK_SLOTS, CORE_HEIGHT, CORE_MARGIN, CORE_WIDTH, parse_lef_sizes  # noqa: E402

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.015
ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
MACRO_HALO = 1.08
# Banks may sit up to one M4 pitch off the core edge, where their pins are moved onto the tracks
FLUSH_TOLERANCE = 0.05
SCAN_CHAINS = 16
CHAIN_BALANCE = 0.05
TRANSIT_REACH = 20.0
TRANSIT_BITS = 257
TOP_SIGNAL_LAYER = 7
# Supply shapes on M6 and M7 are stack landings within an M8 strap's width
STACK_LENGTH = 1.6
STACK_REACH = 0.3

DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
MEMORY_ORIENT = {"hist0": "R0", "hist1": "R0", "twiddle": "MY"}

PIN_SIDES = [
    ("s_axis_smp_*", "left"), ("occ_strobe", "left"), ("rst_n", "left"), ("apb_*", "left"),
    ("pclk", "left"), ("presetn", "left"), ("scan_*", "left"),
    ("m_axis_bin_*", "right"),
    ("txp_in_*", "top"),
    ("txp_out_*", "bottom"), ("clk", "bottom"),
]

HOOKS_PADDED = ["PRE_GLOBAL_PLACE_SKIP_IO_TCL", "PRE_GLOBAL_PLACE_TCL", "PRE_RESIZE_TCL", "PRE_DETAIL_PLACE_TCL",
                "PRE_CTS_TCL", "PRE_GLOBAL_ROUTE_TCL", "PRE_DETAIL_ROUTE_TCL", "PRE_FILLCELL_TCL"]


class Design:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.rows = [(float(x) / self.dbu, float(y) / self.dbu, int(count), float(step) / self.dbu)
                     for x, y, count, step in re.findall(
                         r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for name, master, body in re.findall(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
            if placed:
                status, x, y, orient = placed.groups()
                location = (int(x) / self.dbu, int(y) / self.dbu)
            else:
                status, location, orient = "UNPLACED", None, None
            self.components[name.replace("\\", "")] = (master, status, location, orient)
        self.pins = {}
        section = self.section(text, "PINS")
        for body in re.findall(r"^\s*- (.*?);", section, re.M | re.S):
            name = body.split()[0].replace("\\", "")
            net = re.search(r"\+ NET (\S+)", body)
            layer = re.search(r"\+ LAYER (\S+)", body)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
            use = re.search(r"\+ USE (\S+)", body)
            self.pins[name] = {
                "net": net.group(1).replace("\\", "") if net else None,
                "layer": layer.group(1) if layer else None,
                "location": (int(placed.group(1)) / self.dbu, int(placed.group(2)) / self.dbu) if placed else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        self.nets = {}
        self.wire_layers = {}
        section = self.section(text, "NETS")
        for body in re.findall(r"^\s*- (.*?);\s*$", section, re.M | re.S):
            name = body.split()[0].replace("\\", "")
            self.nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body)
                               if not re.fullmatch(r"-?\d+|\*", pin)]
            self.wire_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", body))
        self.special = self.section(text, "SPECIALNETS")
        self.blockages = self.section(text, "BLOCKAGES")
        self.groups = {}
        section = self.section(text, "GROUPS")
        for body in re.findall(r"^\s*- (.*?);", section, re.M | re.S):
            words = body.split("+")[0].split()
            self.groups[words[0]] = [word.replace("\\", "") for word in words[1:]]
        self.regions = {}
        section = self.section(text, "REGIONS")
        for name, box in re.findall(r"^\s*- (\S+) ((?:\( -?\d+ -?\d+ \) ?)+)", section, re.M):
            values = [int(value) / self.dbu for value in re.findall(r"-?\d+", box)]
            self.regions[name] = tuple(values[:4])
        self.pin_nets = {}
        for net, connections in self.nets.items():
            for inst, pin in connections:
                self.pin_nets[(inst, pin)] = net
        self.net_ports = {}
        for port, pin in self.pins.items():
            if pin["net"]:
                self.net_ports.setdefault(pin["net"], []).append(port)

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    def core(self):
        left = min(row[0] for row in self.rows)
        bottom = min(row[1] for row in self.rows)
        right = max(row[0] + row[2] * row[3] for row in self.rows)
        top = max(row[1] for row in self.rows) + 0.27
        return left, bottom, right, top


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_yield_rules(path):
    text = open(path).read()
    masters = re.search(r"set yield_padded_masters \{(.*?)\}", text, re.S).group(1).split()
    tracks = [entry.split() for entry in re.findall(r"\{(M\d \w+ [\d.]+ [\d.]+ [\d.]+ \d+)\}", text)]
    return set(masters), tracks


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def check_outline(report, design, sizes):
    left, bottom, right, top = design.core()
    width = right - left
    height = top - bottom
    cells = 0.0
    for master, status, location, orient in design.components.values():
        if master in sizes:
            cells += sizes[master][0] * sizes[master][1]
    utilization = cells / (width * height)
    report.item("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                f"{utilization * 100:.1f}% of a {width:.2f} x {height:.2f} um core (target {UTILIZATION * 100:.0f}%)")
    aspect = width / height
    report.item("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE, f"width:height {aspect:.3f} (target {ASPECT})")
    die_width = design.die[2] - design.die[0]
    die_height = design.die[3] - design.die[1]
    frozen = (abs(width - CORE_WIDTH) < 0.001 and abs(height - CORE_HEIGHT) < 0.001
              and abs(die_width - (CORE_WIDTH + 2 * CORE_MARGIN)) < 0.001
              and abs(die_height - (CORE_HEIGHT + 2 * CORE_MARGIN)) < 0.001)
    report.item("outline", frozen,
                f"core {width:.3f} x {height:.3f} um, die {die_width:.3f} x {die_height:.3f} um "
                f"(frozen: core {CORE_WIDTH:.3f} x {CORE_HEIGHT:.3f} um, die {CORE_WIDTH + 2 * CORE_MARGIN:.3f} x "
                f"{CORE_HEIGHT + 2 * CORE_MARGIN:.3f} um)")


def macro_box(design, sizes, name):
    master, status, location, orient = design.components[name]
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return location[0], location[1], location[0] + width, location[1] + height


def legalized(design, sizes, site_width=0.054):
    left = design.core()[0]
    for master, status, location, orient in design.components.values():
        if location is None or master.startswith("fakeram") or master not in sizes:
            continue
        offset = (location[0] - left) / site_width
        if abs(offset - round(offset)) > 1e-3:
            return False
    return True


def check_macros(report, design, sizes):
    core = design.core()
    macros = [name for name, (master, *_rest) in design.components.items() if master.startswith("fakeram")]
    unplaced = [name for name in macros if design.components[name][1] not in ("FIXED", "FIRM")]
    report.item("macros fixed", macros and not unplaced,
                f"{len(macros)} macros, {len(unplaced)} not fixed" + (f" ({unplaced[0]})" if unplaced else ""))
    if unplaced:
        return

    boxes = {name: macro_box(design, sizes, name) for name in macros}
    outside = [name for name, box in boxes.items()
               if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3
               or box[3] > core[3] + 1e-3]
    report.item("macros inside core", not outside, f"{len(outside)} outside" + (f" ({outside[0]})" if outside else ""))

    overlaps = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3:
                overlaps.append((first, second))
    report.item("macro overlaps", not overlaps, f"{len(overlaps)} pairs overlap")

    intruders = []
    for name, (master, status, location, orient) in design.components.items():
        if master.startswith("fakeram") or location is None or master.startswith("TAPCELL") or master not in sizes:
            continue
        width, height = sizes[master]
        for box in boxes.values():
            if (location[0] < box[2] + MACRO_HALO - 1e-3 and location[0] + width > box[0] - MACRO_HALO + 1e-3
                    and location[1] < box[3] + MACRO_HALO - 1e-3 and location[1] + height > box[1] - MACRO_HALO + 1e-3):
                intruders.append(name)
                break
    if legalized(design, sizes):
        report.item("macro halos", not intruders,
                    f"{len(intruders)} cells within {MACRO_HALO} um of a macro" + (f" ({intruders[0]})" if intruders else ""))
    else:
        print("NOTE  macro halos: not judged, the cells are not legalized yet")

    # Orientation and place of each bank
    wrong = []
    for name in macros:
        orient = DEF_ORIENT[design.components[name][3]]
        bank = re.search(r"bank_g(\d)_b(\d)[./]u_ram$", name)
        memory = re.search(r"(hist0|hist1|twiddle)[./]u_ram$", name)
        if bank:
            column, level, expected = BANK_SLOTS[int(bank.group(2))]
            box = boxes[name]
            flush = abs(box[1] - core[1]) < FLUSH_TOLERANCE if level == "lower" else abs(box[3] - core[3]) < FLUSH_TOLERANCE
            if orient != expected or not flush:
                wrong.append(f"{name} {orient}{'' if flush else ' not flush'}")
        elif memory:
            if orient != MEMORY_ORIENT[memory.group(1)]:
                wrong.append(f"{name} {orient}")
        else:
            wrong.append(f"{name} unknown")
    report.item("macro orientations", not wrong, f"{len(wrong)} differ from the plan" + (f" ({wrong[0]})" if wrong else ""))

    # Towers run west to east in group order
    tower_left = {}
    for name in macros:
        bank = re.search(r"bank_g(\d)_b\d[./]u_ram$", name)
        if bank:
            group = int(bank.group(1))
            tower_left[group] = min(tower_left.get(group, 1e9), boxes[name][0])
    order = [group for group, _ in sorted(tower_left.items(), key=lambda item: item[1])]
    report.item("tower order", order == sorted(tower_left), f"west to east {order}")


def check_pins(report, design):
    die = design.die
    wrong = []
    missing = []
    for port, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            missing.append(port)
            continue
        x, y = pin["location"]
        distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
        side = min(distances, key=distances.get)
        expected = next((edge for pattern, edge in PIN_SIDES if fnmatch.fnmatchcase(port, pattern)), None)
        if expected != side:
            wrong.append(f"{port} on {side}")
        if port == "clk" and abs(x - (die[0] + die[2]) / 2) > 2.0:
            wrong.append(f"clk {x - (die[0] + die[2]) / 2:+.2f} um from the midpoint")
    report.item("pins placed", not missing, f"{len(missing)} ports without a place")
    report.item("pin sides", not wrong, f"{len(wrong)} ports on the wrong side" + (f" ({wrong[0]})" if wrong else ""))


def check_transit(report, design, sizes):
    core = design.core()
    banks = [macro_box(design, sizes, name) for name, (master, *_rest) in design.components.items()
             if master == "fakeram_256x128" and design.components[name][2] is not None]
    for group, edge in (("transit_in", "top"), ("transit_out", "bottom")):
        members = design.groups.get(group, [])
        flops = 0
        far = []
        for name in members:
            master, status, location, orient = design.components.get(name, (None, None, None, None))
            if master and re.match(r"(SDF|DFF)", master):
                flops += 1
            if location is None:
                far.append(name)
                continue
            height = sizes.get(master, (0, 0.27))[1]
            reach = core[3] - location[1] if edge == "top" else location[1] + height - core[1]
            under_tower = any(box[0] - 1e-3 < location[0] < box[2] + 1e-3 for box in banks)
            if reach > TRANSIT_REACH or under_tower:
                far.append(name)
        report.item(f"{group} stage", flops == TRANSIT_BITS and not far,
                    f"{flops} flops and {len(members) - flops} other cells fenced, "
                    f"{len(far)} beyond {TRANSIT_REACH} um of the {edge} edge or in a tower")


BUFFER = re.compile(r"(CK)?(BUF|INV)|HB")


def driver(design, net):
    for inst, pin in design.nets.get(net, []):
        if pin in ("Y", "QN", "GCLK", "CON", "SN", "H", "L", "Q"):
            return inst, pin
    return None, None


def through_buffers(design, net):
    """Sinks and ports reached from a net through buffers and inverters."""
    sinks = []
    ports = []
    pending = [net]
    for _ in range(4096):
        if not pending:
            break
        net = pending.pop()
        ports.extend(design.net_ports.get(net, []))
        for inst, pin in design.nets.get(net, []):
            master = design.components.get(inst, ("",))[0]
            if pin == "A" and BUFFER.match(master):
                output = design.pin_nets.get((inst, "Y"))
                if output:
                    pending.append(output)
            elif pin not in ("Y", "QN", "GCLK", "CON", "SN", "H", "L", "Q"):
                sinks.append((inst, pin))
    return sinks, ports


def clock_root(design, net):
    for _ in range(64):
        if net in design.net_ports:
            return design.net_ports[net][0]
        inst, pin = driver(design, net)
        if inst is None:
            return None
        for through in ("CLK", "A"):
            upstream = design.pin_nets.get((inst, through))
            if upstream:
                net = upstream
                break
        else:
            return None
    return None


def reaches_port(design, net, port):
    for _ in range(64):
        if port in design.net_ports.get(net, []):
            return True
        inst, pin = driver(design, net)
        if inst is None:
            return False
        net = design.pin_nets.get((inst, "A"))
        if net is None:
            return False
    return False


# A spare flop stays out of the chains only while every input sits on its
# cluster's tie net
SPARE_FLOP = re.compile(r"spare_c\d+_flop\d+$")
SPARE_TIE = re.compile(r"spare_c\d+_low$")


def spare_flops(design):
    return {name for name, (master, *_rest) in design.components.items()
            if master.startswith("SDF") and SPARE_FLOP.match(name)
            and all(SPARE_TIE.match(design.pin_nets.get((name, pin)) or "") for pin in ("CLK", "D", "SE", "SI"))}


def check_scan(report, design):
    spares = spare_flops(design)
    flops = {name for name, (master, *_rest) in design.components.items() if master.startswith("SDF")} - spares
    plain = {name for name, (master, *_rest) in design.components.items()
             if re.match(r"DFF[HL]QN", master)}
    chains = []
    seen = set()
    problems = []
    for index in range(SCAN_CHAINS):
        net = design.pins.get(f"scan_in[{index}]", {}).get("net")
        chain = []
        ports = []
        while net is not None:
            sinks, ports = through_buffers(design, net)
            scan_inputs = [inst for inst, pin in sinks if pin == "SI" and inst in flops]
            if len(scan_inputs) != 1:
                if len(scan_inputs) > 1:
                    problems.append(f"chain {index} forks at {scan_inputs[0]}")
                break
            flop = scan_inputs[0]
            if flop in seen:
                problems.append(f"{flop} twice")
                break
            seen.add(flop)
            chain.append(flop)
            net = design.pin_nets.get((flop, "QN"))
        end_port = f"scan_out[{index}]"
        if not chain or end_port not in ports:
            problems.append(f"chain {index} does not reach {end_port}")
        chains.append(chain)
    report.item("scan chains", not problems and len(chains) == SCAN_CHAINS,
                f"{sum(1 for chain in chains if chain)} chains stitched" + (f", {problems[0]}" if problems else ""))

    unstitched = flops - seen
    report.item("scan coverage", not unstitched,
                f"{len(seen)} of {len(flops)} scan flops in chains, {len(plain)} plain flops, "
                f"{len(spares)} tied spare flops left out")

    domains = []
    for chain in chains:
        roots = {clock_root(design, design.pin_nets.get((flop, "CLK"))) for flop in chain}
        domains.append(roots)
    pclk_chains = [index for index, roots in enumerate(domains) if roots == {"pclk"}]
    mixed = [index for index, roots in enumerate(domains) if len(roots) != 1]
    report.item("scan clock domains", len(pclk_chains) == 1 and not mixed,
                f"pclk chains {pclk_chains}, chains with mixed or unknown clocks {mixed}")

    lengths = [len(chain) for index, chain in enumerate(chains) if index not in pclk_chains and chain]
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        report.item("scan balance", spread <= CHAIN_BALANCE,
                    f"clk chains {min(lengths)} to {max(lengths)} flops ({spread * 100:.1f}% apart)")

    # A chain must not end on a flop that samples another clock's flop directly
    crossing_ends = []
    for chain in chains:
        if not chain:
            continue
        last = chain[-1]
        own = clock_root(design, design.pin_nets.get((last, "CLK")))
        source, pin = driver(design, design.pin_nets.get((last, "D")))
        while source is not None and BUFFER.match(design.components.get(source, ("",))[0]):
            source, pin = driver(design, design.pin_nets.get((source, "A")))
        if source is not None and (source, "CLK") in design.pin_nets:
            if clock_root(design, design.pin_nets[(source, "CLK")]) != own:
                crossing_ends.append(last)
    report.item("scan chain ends", not crossing_ends,
                f"{len(crossing_ends)} chains end on a synchronizer's first stage"
                + (f" ({crossing_ends[0]})" if crossing_ends else ""))

    enables = [name for name, (master, *_rest) in design.components.items()
               if (master.startswith("SDF") or master.startswith("ICG")) and name not in spares]
    loose = [name for name in enables if not reaches_port(design, design.pin_nets.get((name, "SE")), "scan_en")]
    report.item("scan enable", not loose,
                f"{len(enables) - len(loose)} of {len(enables)} SE pins on scan_en" + (f" ({loose[0]})" if loose else ""))


def check_layers(report, design, settings):
    low = layer_number(settings.get("MIN_ROUTING_LAYER"))
    high = layer_number(settings.get("MAX_ROUTING_LAYER"))
    report.item("routing layer settings", low is not None and high is not None and 1 <= low and high <= TOP_SIGNAL_LAYER,
                f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')}, MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}")
    high_wires = [net for net, layers in design.wire_layers.items()
                  if any((layer_number(layer) or 0) > TOP_SIGNAL_LAYER for layer in layers)]
    high_pins = [port for port, pin in design.pins.items()
                 if pin["use"] not in ("POWER", "GROUND") and (layer_number(pin["layer"]) or 0) > TOP_SIGNAL_LAYER]
    report.item("signal layers", not high_wires and not high_pins,
                f"{len(high_wires)} nets and {len(high_pins)} ports above M{TOP_SIGNAL_LAYER}")


def check_yield(report, design, settings, sizes, masters, tracks, site_width):
    missing = [hook for hook in HOOKS_PADDED if "padding.tcl" not in settings.get(hook, "")
               and "cts.tcl" not in settings.get(hook, "") and "route.tcl" not in settings.get(hook, "")]
    report.item("padding in every placement step", not missing, f"hooks without padding: {missing}")

    # Neighbours in each row, from the placed cells
    rows = {}
    for name, (master, status, location, orient) in design.components.items():
        if location is None or master not in sizes or master.startswith("fakeram"):
            continue
        rows.setdefault(round(location[1], 3), []).append((location[0], location[0] + sizes[master][0], name, master))
    legal = legalized(design, sizes, site_width)
    tight = []
    for cells in rows.values():
        cells.sort()
        for (left, right, name, master), (next_left, next_right, next_name, next_master) in zip(cells, cells[1:]):
            if master.startswith(("FILLER", "DECAP")) or next_master.startswith(("FILLER", "DECAP")):
                continue
            if (master in masters or next_master in masters) and next_left - right < site_width - 1e-3:
                tight.append(f"{name} {next_name}")
    if legal:
        report.item("padding held", not tight,
                    f"{len(tight)} padded cells with a neighbour closer than a site" + (f" ({tight[0]})" if tight else ""))
    else:
        print("NOTE  padding held: not judged, the cells are not legalized yet")

    # Reserved tracks: blocked, and free of supply metal
    die = design.die
    blocked = {}
    for layer, x1, y1, x2, y2 in re.findall(
            r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", design.blockages, re.S):
        blocked.setdefault(layer, []).append(tuple(int(value) / design.dbu for value in (x1, y1, x2, y2)))
    supply = supply_shapes(design)
    straps = [shape for shape in supply if shape[0] == "M5" and shape[4] - shape[2] > 10.0]
    for layer, direction, offset, pitch, width, period in tracks:
        offset, pitch, width, period = float(offset), float(pitch), float(width), int(period)
        horizontal = direction == "horizontal"
        low, high = (die[1], die[3]) if horizontal else (die[0], die[2])
        centres = []
        centre = offset
        while centre + width / 2 <= high:
            if centre - width / 2 >= low:
                centres.append(centre)
            centre += pitch * period
        boxes = blocked.get(layer, [])
        covered = set()
        for box in boxes:
            middle = (box[1] + box[3]) / 2 if horizontal else (box[0] + box[2]) / 2
            covered.add(round(middle, 3))
        unblocked = [centre for centre in centres if round(centre, 3) not in covered]
        report.item(f"{layer} reserved tracks blocked", centres and not unblocked,
                    f"{len(centres) - len(unblocked)} of {len(centres)} blocked")

        hits = 0
        wide = 0
        loose = 0
        for shape_layer, x1, y1, x2, y2 in supply:
            if shape_layer != layer:
                continue
            across = (y2 - y1) if horizontal else (x2 - x1)
            along = (x2 - x1) if horizontal else (y2 - y1)
            if across > width + 1e-3:
                wide += 1
            # A landing belongs to a stack, so it reaches an M5 strap or stands beside one
            reach = 0.0 if horizontal else STACK_REACH
            if along > STACK_LENGTH or not any(x1 <= strap[3] + reach and x2 >= strap[1] - reach for strap in straps):
                loose += 1
            start, stop = (y1, y2) if horizontal else (x1, x2)
            first = int((start - offset) // (pitch * period))
            for step in (first, first + 1):
                centre = offset + step * pitch * period
                if start < centre + width / 2 - 1e-4 and stop > centre - width / 2 + 1e-4:
                    hits += 1
                    break
        count = sum(1 for shape in supply if shape[0] == layer)
        report.item(f"{layer} supply metal", count > 0 and hits == 0 and wide == 0 and loose == 0,
                    f"{count} shapes, {hits} on reserved tracks, {wide} wires wider than {width} um, "
                    f"{loose} landings away from an M5 strap or longer than {STACK_LENGTH} um")


def supply_shapes(design):
    shapes = []
    dbu = design.dbu
    vias = design.via_definitions
    text = design.special
    for layer, width, points in re.findall(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE \w+ ((?:\( [-\d* ]+ \) ?)+)", text):
        coords = re.findall(r"\( (\S+) (\S+) \)", points)
        half = int(width) / 2 / dbu
        x1, y1 = (float(value) / dbu for value in coords[0])
        if len(coords) > 1:
            x2 = x1 if coords[1][0] == "*" else float(coords[1][0]) / dbu
            y2 = y1 if coords[1][1] == "*" else float(coords[1][1]) / dbu
        else:
            x2, y2 = x1, y1
        if y1 == y2:
            shapes.append((layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half))
        else:
            shapes.append((layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
    for x, y, name in re.findall(r"\( (-?\d+) (-?\d+) \) (\S+)\s*$", text, re.M):
        for layer, box in vias.get(name, []):
            shapes.append((layer, (int(x) + box[0]) / dbu, (int(y) + box[1]) / dbu,
                           (int(x) + box[2]) / dbu, (int(y) + box[3]) / dbu))
    return shapes


def via_definitions(def_text, dbu, lef_paths):
    vias = {}
    for path in lef_paths:
        text = open(path).read()
        for name, body in re.findall(r"^VIA (\S+).*?$(.*?)^END \1", text, re.M | re.S):
            shapes = []
            for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s*RECT [-\d. ]+;)+)", body):
                for rect in re.findall(r"RECT ([-\d. ]+);", rects):
                    x1, y1, x2, y2 = (float(value) for value in rect.split())
                    shapes.append((layer, (x1 * dbu, y1 * dbu, x2 * dbu, y2 * dbu)))
            vias[name] = shapes
    section = Design.section(def_text, "VIAS")
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
        shapes = []
        if "+ VIARULE" in body:
            cut = [int(value) for value in re.search(r"CUTSIZE (\d+) (\d+)", body).groups()]
            layers = re.search(r"LAYERS (\S+) (\S+) (\S+)", body).groups()
            spacing = [int(value) for value in re.search(r"CUTSPACING (\d+) (\d+)", body).groups()]
            enclosure = [int(value) for value in re.search(r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)", body).groups()]
            rowcol = re.search(r"ROWCOL (\d+) (\d+)", body)
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            width = columns * cut[0] + (columns - 1) * spacing[0]
            height = rows * cut[1] + (rows - 1) * spacing[1]
            shapes.append((layers[0], (-width / 2 - enclosure[0], -height / 2 - enclosure[1],
                                       width / 2 + enclosure[0], height / 2 + enclosure[1])))
            shapes.append((layers[2], (-width / 2 - enclosure[2], -height / 2 - enclosure[3],
                                       width / 2 + enclosure[2], height / 2 + enclosure[3])))
        else:
            for layer, x1, y1, x2, y2 in re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
                shapes.append((layer, (int(x1), int(y1), int(x2), int(y2))))
        vias[name] = shapes
    return vias


def main():
    parser = argparse.ArgumentParser()
    root = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
    results = os.path.join(root, "build", "prach_fde", "results", "asap7", "prach_fde", "base")
    parser.add_argument("placed", help="DEF after placement")
    parser.add_argument("--floorplan", default=os.path.join(results, "2_floorplan.def"), help="DEF after the power grid")
    parser.add_argument("--config", default=os.path.join(root, "flow", "config.mk"))
    parser.add_argument("--yield-rules", default=os.path.join(root, "flow", "generated", "yield_rules.tcl"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
            if name.startswith(("asap7sc7p5t_28_", "fakeram", "asap7_tech"))]
    sizes = parse_lef_sizes(lefs)
    settings = read_settings(args.config)
    masters, tracks = read_yield_rules(args.yield_rules)
    report = Report()

    print(f"floorplan {args.floorplan}")
    floorplan = Design(args.floorplan)
    check_outline(report, floorplan, sizes)

    print(f"placement {args.placed}")
    placed = Design(args.placed)
    placed.via_definitions = via_definitions(open(args.placed).read(), placed.dbu, lefs)
    check_macros(report, placed, sizes)
    check_pins(report, placed)
    check_transit(report, placed, sizes)
    check_scan(report, placed)
    check_layers(report, placed, settings)
    check_yield(report, placed, settings, sizes, masters, tracks, 0.054)

    print(f"{report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
