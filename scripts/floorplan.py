#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
CORE_MARGIN = 2.16
TAP_DISTANCE = 25.0

# Outline fixed at RTL freeze
CORE_WIDTH = 303.480
CORE_HEIGHT = 189.540
TAP_AREA = 0.108 * 0.27

BANK_WIDTH = 16.72
BANK_HEIGHT = 84.0
MEMORY_WIDTH = 16.72
HISTORY_HEIGHT = 42.0
TWIDDLE_HEIGHT = 21.6
MACRO_HALO = 1.08
TRANSIT_BAND = 18.0

# Widths from west to east, derived in the plan from each unit's placed area
CHANNELS = (15.0, 15.0, 15.0)
EAST_WIDTH = 55.0
PORT_STRIP = 3.0
MIXER_WIDTH = 30.0
CONTROL_WIDTH = 50.0
CAPTURE_WIDTH = 35.0
CAPTURE_HEIGHT = 48.0
OUTPUT_WIDTH = 18.0
OUTPUT_HEIGHT = 46.0

PIN_PITCH = 0.096
TRACK_OFFSET = 0.012                # M4 and M5 alike
TRACK_PITCH = 0.048

# Bank position in a tower: column, level and orientation
BANK_SLOTS = {
    0: ("west", "lower", "R180"),
    1: ("west", "upper", "MY"),
    2: ("east", "lower", "MX"),
    3: ("east", "upper", "R0"),
}

SCAN_SWAP = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}
SYNCHRONIZER_MODULES = ("sync_cell", "reset_sync", "reset_sync_clocked")


def parse_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"MACRO (\S+)\s(.*?)END \1", text, re.S):
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if match:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_netlist(path):
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    text = open(path).read()
    for master, name in pattern.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances.append((master, name.lstrip("\\")))
    return instances


def synchronizer_paths(rtl_files, top):
    modules = {}
    for path in rtl_files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[name] = body
    children = {}
    for name, body in modules.items():
        found = []
        for child, inst in re.findall(
                r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s+(\w+)\s*\(", body, re.M):
            if child in modules or child in SYNCHRONIZER_MODULES:
                found.append((child, inst))
        children[name] = found
    paths = []

    def walk(module, prefix):
        for child, inst in children.get(module, []):
            path = prefix + [inst]
            if child in SYNCHRONIZER_MODULES:
                paths.append(path)
            else:
                walk(child, path)

    walk(top, [])
    return paths


def synchronizer_regex(path):
    # Generate blocks add scope names between the instances we know
    return r"^" + r"\.(?:.*\.)?".join(re.escape(part) for part in path) + r"\."


def snap(value, grid):
    return round(value / grid) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def tap_area(width, height, segments):
    rows = height / ROW_HEIGHT
    per_row = width / TAP_DISTANCE + 2 * segments
    return rows * per_row * TAP_AREA


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--rtl", nargs="*", default=[])
    parser.add_argument("--top", default="prach_fde")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, name) for name in os.listdir(lef_dir)
            if name.startswith(("asap7sc7p5t_28_", "fakeram"))]
    sizes = parse_lef_sizes(lefs)

    sync_patterns = [synchronizer_regex(path) for path in synchronizer_paths(args.rtl, args.top)]
    sync_regexes = [re.compile(pattern) for pattern in sync_patterns]

    # AREA AFTER SCAN
    cell_area = 0.0
    macro_area = 0.0
    scan_area = 0.0
    flops = 0
    kept_plain = 0
    unknown = set()
    for master, name in read_netlist(args.netlist):
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macro_area += width * height
            continue
        cell_area += width * height
        match = re.match(r"(DFFHQN|DFFLQN)(x\d)(_ASAP7_75t_\w+)", master)
        if not match:
            continue
        if any(regex.search(name) for regex in sync_regexes):
            kept_plain += 1
            continue
        flops += 1
        scan_master = SCAN_SWAP[match.group(1)] + match.group(2) + match.group(3)
        scan_area += sizes[scan_master][0] * sizes[scan_master][1] - width * height
    if unknown:
        sys.exit("floorplan: no LEF size for " + " ".join(sorted(unknown)))

    # OUTLINE
    # The core no longer follows the netlist, so the utilization is what the frozen outline gives
    segments = 6
    core_width = CORE_WIDTH
    core_height = CORE_HEIGHT
    taps = tap_area(core_width, core_height, segments)
    minimum_height = 2 * BANK_HEIGHT
    if core_height < minimum_height:
        sys.exit(f"floorplan: core height {core_height:.2f} um is below the towers' {minimum_height} um")

    die_width = core_width + 2 * CORE_MARGIN
    die_height = core_height + 2 * CORE_MARGIN
    x0 = CORE_MARGIN
    y0 = CORE_MARGIN

    # TOWERS AND REGIONS
    towers_width = sum(2 * BANK_WIDTH + channel for channel in CHANNELS)
    west_width = snap_down(core_width - towers_width - EAST_WIDTH, SITE_WIDTH)
    if west_width < 60.0:
        sys.exit(f"floorplan: {west_width:.1f} um left west of the towers")
    tower_x = []
    x = x0 + west_width
    for channel in CHANNELS:
        tower_x.append(x)
        x += 2 * BANK_WIDTH + channel
    east_x = x
    x1 = x0 + core_width
    y1 = y0 + core_height
    lower_y = y0
    upper_y = y1 - BANK_HEIGHT
    gap_low = lower_y + BANK_HEIGHT
    gap_high = upper_y

    macros = []
    for group, channel in enumerate(CHANNELS):
        for bank, (column, level, orient) in BANK_SLOTS.items():
            left = tower_x[group] if column == "west" else tower_x[group] + BANK_WIDTH + channel
            bottom = lower_y if level == "lower" else upper_y
            macros.append(("fakeram_256x128", rf"bank_g{group}_b{bank}\.u_ram$", left, bottom, orient))

    # The histories stand against tower 0, flush with the north and south
    # edges and their pins to the west. The column between them stays open,
    # so that the front end's wires on M2 to M4 reach tower 0's bank gap.
    memory_x = tower_x[0] - MACRO_HALO - MEMORY_WIDTH
    macros.append(("fakeram_256x64", r"hist0\.u_ram$", memory_x, lower_y, "R0"))
    macros.append(("fakeram_256x64", r"hist1\.u_ram$", memory_x, y1 - HISTORY_HEIGHT, "R0"))

    # Units along the data flow, each region a list of boxes. The mixer takes
    # the west edge beside the sample pins, the decimation engine the middle
    # and the south, against hist0's pins, and the control registers the
    # north beside hist1 and the APB pins' third of the edge. The capture
    # unit stands before tower 0's bank gap.
    west_x = x0 + west_width
    memory_left = memory_x - MACRO_HALO
    mixer_x = x0 + MIXER_WIDTH
    history_low = lower_y + HISTORY_HEIGHT + MACRO_HALO
    history_high = y1 - HISTORY_HEIGHT - MACRO_HALO
    centre = (gap_low + gap_high) / 2
    capture_x = west_x - CAPTURE_WIDTH
    capture_low = centre - CAPTURE_HEIGHT / 2
    capture_high = capture_low + CAPTURE_HEIGHT
    control_x = west_x - CONTROL_WIDTH
    regions = [
        ("mixer", ["u_nco_mixer", "u_smp_in"], [(x0 + PORT_STRIP, history_low, mixer_x, y1)]),
        ("control", ["u_apb_regs", "u_cfg_cdc", "u_occ_ctrl"],
         [(mixer_x, history_high, memory_left, y1), (control_x, capture_high, west_x, history_high)]),
        ("capture", ["u_capture"], [(capture_x, capture_low, west_x, capture_high)]),
        ("decimation", ["u_decim_engine"],
         [(x0, y0, memory_left, history_low), (mixer_x, history_low, control_x, history_high),
          (control_x, history_low, capture_x, capture_high), (capture_x, history_low, memory_left, capture_low)]),
    ]

    # The twiddles face the engine from tower 2's east side, above the gap,
    # and the output unit stands below them at the mouth of tower 2's gap,
    # where the towers' lane paths arrive.
    twiddle_x = east_x + MACRO_HALO
    twiddle_y = gap_high + MACRO_HALO
    macros.append(("fakeram7_128x64", r"twiddle\.u_ram$", twiddle_x, twiddle_y, "MY"))
    output_high = twiddle_y - MACRO_HALO
    output_low = output_high - OUTPUT_HEIGHT
    output_x = east_x + OUTPUT_WIDTH
    regions.append(("engine", ["u_xform_engine"],
                    [(east_x, y0 + TRANSIT_BAND, x1 - PORT_STRIP, output_low),
                     (east_x, output_high, x1 - PORT_STRIP, y1 - TRANSIT_BAND),
                     (output_x, output_low, x1 - PORT_STRIP, output_high)]))
    regions.append(("output", ["u_bin_out"], [(east_x, output_low, output_x, output_high)]))

    # PINS
    pins = []

    def spread(names, edge, start, stop):
        count = len(names)
        if count == 0:
            return
        step = max(PIN_PITCH, (stop - start) / count)
        step = snap(step, TRACK_PITCH)
        first = (start + stop) / 2 - step * (count - 1) / 2
        for index, name in enumerate(names):
            position = snap(first + index * step - TRACK_OFFSET, TRACK_PITCH) + TRACK_OFFSET
            pins.append((name, edge, round(position, 3)))

    def bus(name, width, msb_first=True):
        bits = [f"{name}[{bit}]" for bit in range(width)]
        return list(reversed(bits)) if msb_first else bits

    apb = (["pclk", "presetn"] + bus("apb_addr", 12) + ["apb_sel", "apb_enable", "apb_write"]
           + bus("apb_wdata", 32) + bus("apb_rdata", 32) + ["apb_ready", "apb_slverr"])
    sample = ["rst_n", "occ_strobe", "s_axis_smp_tvalid"] + bus("s_axis_smp_tuser", 3) + bus("s_axis_smp_tdata", 32)
    scan = ["scan_en", "scan_mode"] + [name for bit in range(15, -1, -1)
                                       for name in (f"scan_in[{bit}]", f"scan_out[{bit}]")]
    third = core_height / 3
    # West edge from north to south
    spread(apb, "left", y0 + 2 * third, y0 + core_height - 2.0)
    spread(sample, "left", y0 + third, y0 + 2 * third)
    spread(scan, "left", y0 + 2.0, y0 + third)

    bins = (bus("m_axis_bin_tdata", 64) + bus("m_axis_bin_tkeep", 8) + bus("m_axis_bin_tuser", 8)
            + ["m_axis_bin_tlast", "m_axis_bin_tvalid", "m_axis_bin_tready"])
    spread(bins, "right", y0 + core_height / 4, y0 + 3 * core_height / 4)

    transit_in = bus("txp_in_data", 256) + ["txp_in_valid"]
    transit_out = bus("txp_out_data", 256) + ["txp_out_valid"]
    east_middle = (east_x + x0 + core_width) / 2
    transit_span = PIN_PITCH * len(transit_in)
    spread(transit_in, "top", east_middle - transit_span / 2, east_middle + transit_span / 2)
    spread(transit_out, "bottom", east_middle - transit_span / 2, east_middle + transit_span / 2)
    pins.append(("clk", "bottom", round(snap(die_width / 2 - TRACK_OFFSET, TRACK_PITCH) + TRACK_OFFSET, 3)))

    transit_left = max(east_x + MACRO_HALO, east_middle - transit_span / 2 - 4.0)
    transit_right = min(x0 + core_width, east_middle + transit_span / 2 + 4.0)
    fences = {
        "transit_in": (transit_left, y0 + core_height - TRANSIT_BAND, transit_right, y0 + core_height),
        "transit_out": (transit_left, y0, transit_right, y0 + TRANSIT_BAND),
    }

    # OUTPUT
    lines = [f"# Generated by scripts/floorplan.py from {os.path.basename(args.netlist)}"]
    lines.append(f"set fp_cell_area {cell_area:.1f}")
    lines.append(f"set fp_scan_area {scan_area:.1f}")
    lines.append(f"set fp_tap_area {taps:.1f}")
    lines.append(f"set fp_macro_area {macro_area:.1f}")
    lines.append(f"set fp_scan_flops {flops}")
    lines.append(f"set fp_plain_flops {kept_plain}")
    lines.append(f"set fp_utilization {(cell_area + scan_area + taps + macro_area) / (core_width * core_height):.4f}")
    lines.append(f"set fp_aspect {core_width / core_height:.4f}")
    lines.append(f"set ::env(DIE_AREA) {{0 0 {die_width:.3f} {die_height:.3f}}}")
    lines.append(f"set ::env(CORE_AREA) {{{x0:.3f} {y0:.3f} {x0 + core_width:.3f} {y0 + core_height:.3f}}}")
    lines.append(f"set fp_macro_halo {MACRO_HALO}")
    lines.append(f"set fp_west {{{x0:.3f} {x0 + west_width:.3f}}}")
    lines.append(f"set fp_east {{{east_x:.3f} {x0 + core_width:.3f}}}")
    lines.append("set fp_towers {")
    for group, channel in enumerate(CHANNELS):
        left = tower_x[group]
        lines.append(f"  {{{group} {left:.3f} {left + BANK_WIDTH:.3f} {left + BANK_WIDTH + channel:.3f} "
                     f"{left + 2 * BANK_WIDTH + channel:.3f}}}")
    lines.append("}")
    lines.append("set fp_macros {")
    for master, pattern, left, bottom, orient in macros:
        lines.append(f"  {{{master} {{{pattern}}} {left:.3f} {bottom:.3f} {orient}}}")
    lines.append("}")
    lines.append("set fp_regions {")
    for name, units, boxes in regions:
        box_text = " ".join("{" + " ".join(f"{value:.3f}" for value in box) + "}" for box in boxes)
        lines.append(f"  {{{name} {{{' '.join(units)}}} {{{box_text}}}}}")
    lines.append("}")
    lines.append("set fp_fences {")
    for name, box in fences.items():
        lines.append(f"  {{{name} {' '.join(f'{value:.3f}' for value in box)}}}")
    lines.append("}")
    lines.append("set fp_synchronizers {")
    for pattern in sync_patterns:
        lines.append(f"  {{{pattern}}}")
    lines.append("}")
    lines.append("set fp_pins {")
    for name, edge, position in pins:
        lines.append(f"  {{{name} {edge} {position:.3f}}}")
    lines.append("}")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"floorplan: cells {cell_area:.1f} um2, scan {scan_area:.1f}, taps {taps:.1f}, macros {macro_area:.1f}")
    print(f"floorplan: core {core_width:.3f} x {core_height:.3f} um ({core_width * core_height:.0f} um2), "
          f"west {west_width:.2f} um, east {x0 + core_width - east_x:.2f} um")


if __name__ == "__main__":
    main()
