#!/usr/bin/env python3
# Deliberate test bug: plants one fault of the crossing reset synchronizers in
# rtl/, for the sign-off's faults check, which runs it in a copy of the project.
import sys

SOURCE = "rtl/"

# Each fault takes one crossing synchronizer back to the cell that asserts at once
FAULTS = {
    "core_pclk_at_once": "u_reset_core_pclk",
    "apb_clk_at_once": "u_reset_apb_clk",
}

name = sys.argv[1] if len(sys.argv) == 2 else ""
if name not in FAULTS:
    sys.exit(f"usage: tests/cases/reset_split_faults.py {{{','.join(FAULTS)}}}")
path = SOURCE + "prach_fde.sv"
text = open(path).read()
old = f"reset_sync_clocked {FAULTS[name]} ("
if text.count(old) != 1:
    sys.exit(f"fault {name}: the text to change is not in {path} once")
text = text.replace(old, f"reset_sync {FAULTS[name]} (")
open(path, "w").write(text)
print(f"fault {name} planted in {path}")
