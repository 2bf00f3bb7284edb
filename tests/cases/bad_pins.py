#!/usr/bin/env python3
# Deliberate bad input: a LEF rebuilt from the release 1.6 pin table with
# apb_addr[0] moved up by one M4 track, for make pin-compare-bad.
import sys

MOVED = "apb_addr[0]"
STEP = 0.144

lines = [line.split() for line in open("tests/cases/release_1_6_pins.txt") if line.strip() and not line.startswith("#")]
size = next(line for line in lines if line[0] == "size")
pins = {}
for line in lines:
    if line[0] != "pin":
        continue
    name, direction, use, layer = line[1:5]
    box = [float(value) for value in line[5:9]]
    if name == MOVED:
        box[1] += STEP
        box[3] += STEP
    pins.setdefault(name, (direction, use, []))[2].append((layer, box))

out = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;", "END UNITS", "",
       "MACRO prach_fde", "  CLASS BLOCK ;", f"  SIZE {size[1]} BY {size[2]} ;"]
for name, (direction, use, shapes) in pins.items():
    out += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT"]
    for layer, box in shapes:
        out += [f"      LAYER {layer} ;", "        RECT  " + " ".join(f"{value:.3f}" for value in box) + " ;"]
    out += ["    END", f"  END {name}"]
out += ["END prach_fde", "END LIBRARY"]
open(sys.argv[1], "w").write("\n".join(out) + "\n")
