#!/usr/bin/env python3
# Deliberate test bug: plants one fault of the pending-request handshakes in
# rtl/, for the sign-off's faults check, which runs it in a copy of the project.
import sys

SOURCE = "rtl/"

COPY_TAKE = "assign copy_take = cfg_req_sync && copy_armed && "
ACCESS_START = "assign access_start = mem_req_sync && access_armed && "
REQUEST_CLEAR = "    if (prst || core_rst)\n      cfg_req <= 1'b0;"
GUARD_CLEAR = "    if (rst || apb_rst) begin\n      copy_armed <= 1'b0;"

# The guard faults tie one guard to 1, so that a request still high from
# before presetn is taken as soon as the core leaves its view of the reset.
# core_keeps_request leaves the copy request up through a core reset and
# clears the guards on presetn alone, so that the core takes the copy from
# before rst_n after its reset.
FAULTS = {
    "no_copy_guard": [("cfg_cdc.sv", COPY_TAKE, COPY_TAKE.replace("copy_armed", "1'b1"))],
    "no_access_guard": [("cfg_cdc.sv", ACCESS_START, ACCESS_START.replace("access_armed", "1'b1"))],
    "core_keeps_request": [
        ("apb_regs.sv", REQUEST_CLEAR, REQUEST_CLEAR.replace("prst || core_rst", "prst")),
        ("cfg_cdc.sv", GUARD_CLEAR, GUARD_CLEAR.replace("rst || apb_rst", "apb_rst")),
    ],
}

name = sys.argv[1] if len(sys.argv) == 2 else ""
if name not in FAULTS:
    sys.exit(f"usage: tests/cases/reset_request_faults.py {{{','.join(FAULTS)}}}")
for file_name, old, new in FAULTS[name]:
    path = SOURCE + file_name
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit(f"fault {name}: the text to change is not in {path} once")
    open(path, "w").write(text.replace(old, new))
    print(f"fault {name} planted in {path}")
