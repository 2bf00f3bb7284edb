#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Design, parse_lef_sizes  # noqa: E402
from unit_map import PHYSICAL, read_plan, tcl_list, unit_of  # noqa: E402

SCALE = 3.0
MARGIN = 12.0
BIN = 4.0
COLORS = {
    "u_nco_mixer": "#e6194b", "u_smp_in": "#e6194b", "u_decim_engine": "#3cb44b", "u_capture": "#f58231",
    "u_apb_regs": "#911eb4", "u_cfg_cdc": "#911eb4", "u_occ_ctrl": "#911eb4", "u_bank_array": "#4363d8",
    "u_xform_engine": "#9a6324", "u_bin_out": "#f032e6", "u_txp_pipe": "#808000", "(top)": "#a9a9a9",
}
MACRO_LABEL = re.compile(r"(bank_g\d_b\d|hist0|hist1|twiddle)\.u_ram$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", action="store_true", help="shade each bin by the unit with most cells there")
    parser.add_argument("--title", default="")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    regions, towers, core = read_plan(args.plan)
    text = open(args.plan).read()
    fences = tcl_list(re.search(r"^set fp_fences \{(.*?)^\}", text, re.M | re.S).group(1))
    lef_dir = os.path.join(args.platform, "lef")
    sizes = parse_lef_sizes([os.path.join(lef_dir, name) for name in os.listdir(lef_dir)
                             if name.startswith(("asap7sc7p5t_28_", "fakeram"))])
    design = Design(args.def_file)
    die = design.die
    height = die[3] - die[1]

    def x(value):
        return MARGIN + (value - die[0]) * SCALE

    def y(value):
        return MARGIN + (height - (value - die[1])) * SCALE

    def rect(box, style):
        left, bottom, right, top = box
        return (f'<rect x="{x(left):.1f}" y="{y(top):.1f}" width="{(right - left) * SCALE:.1f}" '
                f'height="{(top - bottom) * SCALE:.1f}" {style}/>')

    def label(px, py, words, size=9, anchor="middle"):
        return (f'<text x="{x(px):.1f}" y="{y(py):.1f}" font-family="DejaVu Sans" font-size="{size}" '
                f'text-anchor="{anchor}">{words}</text>')

    width_px = 2 * MARGIN + (die[2] - die[0]) * SCALE
    height_px = 2 * MARGIN + height * SCALE + 20
    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width_px:.0f}" height="{height_px:.0f}">',
           f'<rect width="100%" height="100%" fill="white"/>',
           rect(die, 'fill="none" stroke="black" stroke-width="1"'),
           rect(core, 'fill="none" stroke="black" stroke-width="0.5" stroke-dasharray="3,2"')]

    # PLACED CELLS BY BIN
    if args.cells:
        bins = {}
        for name, (master, _status, location, _orient) in design.components.items():
            if location is None or PHYSICAL.match(master) or master not in sizes:
                continue
            key = (int((location[0] - core[0]) // BIN), int((location[1] - core[1]) // BIN))
            bins.setdefault(key, Counter())[unit_of(name)] += 1
        for (column, row), counts in bins.items():
            unit, count = counts.most_common(1)[0]
            opacity = min(1.0, 0.25 + sum(counts.values()) / 120.0)
            left = core[0] + column * BIN
            bottom = core[1] + row * BIN
            out.append(rect((left, bottom, left + BIN, bottom + BIN),
                            f'fill="{COLORS.get(unit, "#000000")}" fill-opacity="{opacity:.2f}" stroke="none"'))

    # MACROS
    for name, (master, _status, location, _orient) in design.components.items():
        if not master.startswith("fakeram") or location is None:
            continue
        width, tall = sizes[master]
        if design.components[name][3] in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        box = (location[0], location[1], location[0] + width, location[1] + tall)
        out.append(rect(box, 'fill="#d9d9d9" stroke="black" stroke-width="0.5"'))
        match = MACRO_LABEL.search(name)
        out.append(label((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, match.group(1) if match else master, 7))

    # REGIONS
    for name, (units, boxes) in regions.items():
        color = COLORS.get(units[0], "#000000")
        fill = "none" if args.cells else color
        for box in boxes:
            out.append(rect(box, f'fill="{fill}" fill-opacity="0.25" stroke="{color}" stroke-width="1.5"'))
        largest = max(boxes, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
        centre_x = (largest[0] + largest[2]) / 2
        centre_y = (largest[1] + largest[3]) / 2
        for index, unit in enumerate(units):
            out.append(label(centre_x, centre_y - index * 4.0, unit, 9))
    for name, left, bottom, right, top in fences:
        box = tuple(float(value) for value in (left, bottom, right, top))
        out.append(rect(box, 'fill="none" stroke="#808000" stroke-width="1" stroke-dasharray="4,2"'))
        out.append(label((box[0] + box[2]) / 2, (box[1] + box[3]) / 2 - 1.0, name, 8))
    for group, (left, right) in towers.items():
        out.append(label((left + right) / 2, core[3] + 1.0, f"tower {group}", 9))

    if args.title:
        out.append(f'<text x="{MARGIN}" y="{height_px - 6:.0f}" font-family="DejaVu Sans" font-size="10">'
                   f'{args.title}</text>')
    out.append("</svg>")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"floorplan drawing: {args.out}")


if __name__ == "__main__":
    main()
