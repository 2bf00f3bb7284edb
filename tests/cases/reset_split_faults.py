#!/usr/bin/env python3
# Deliberate test bug: plants one fault of the reset crossings in rtl/, for the
# sign-off's faults check, which runs it in a copy of the project.
import sys

SOURCE = "rtl/"

REQUEST_RISE = "mem_state == MEM_WAIT && !prst_next && !core_rst"
WAIT_EXIT = "      MEM_WAIT: begin\n        if (prst_next || core_rst)"


def at_once(instance):
    old = f"reset_sync_clocked {instance} ("
    return [("prach_fde.sv", old, f"reset_sync {instance} (")]


# The first two take one crossing synchronizer back to the cell that asserts
# at once. request_after_abandon lets a command that the response abandons
# leave WAIT and raise mem_req in the cycle before prst.
FAULTS = {
    "core_pclk_at_once": at_once("u_reset_core_pclk"),
    "apb_clk_at_once": at_once("u_reset_apb_clk"),
    "request_after_abandon": [
        ("apb_regs.sv", REQUEST_RISE, REQUEST_RISE.replace("!prst_next && ", "")),
        ("apb_regs.sv", WAIT_EXIT, WAIT_EXIT.replace("prst_next || core_rst", "core_rst")),
    ],
}

name = sys.argv[1] if len(sys.argv) == 2 else ""
if name not in FAULTS:
    sys.exit(f"usage: tests/cases/reset_split_faults.py {{{','.join(FAULTS)}}}")
for file_name, old, new in FAULTS[name]:
    path = SOURCE + file_name
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit(f"fault {name}: the text to change is not in {path} once")
    open(path, "w").write(text.replace(old, new))
    print(f"fault {name} planted in {path}")
