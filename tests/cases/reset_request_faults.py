#!/usr/bin/env python3
# Deliberate test bug: plants one fault of the pending-request guard in rtl/,
# for the sign-off's faults check, which runs it in a copy of the project.
import sys

SOURCE = "rtl/"

COPY_TAKE = "assign copy_take = cfg_req_sync && copy_armed && "
ACCESS_START = "assign access_start = mem_req_sync && access_armed && "

# Each fault ties one guard to 1, so that a request still high from before
# presetn is taken as soon as the core leaves its view of the reset.
FAULTS = {
    "no_copy_guard": [(COPY_TAKE, COPY_TAKE.replace("copy_armed", "1'b1"))],
    "no_access_guard": [(ACCESS_START, ACCESS_START.replace("access_armed", "1'b1"))],
}

name = sys.argv[1] if len(sys.argv) == 2 else ""
if name not in FAULTS:
    sys.exit(f"usage: tests/cases/reset_request_faults.py {{{','.join(FAULTS)}}}")
path = SOURCE + "cfg_cdc.sv"
text = open(path).read()
for old, new in FAULTS[name]:
    if text.count(old) != 1:
        sys.exit(f"fault {name}: the text to change is not in {path} once")
    text = text.replace(old, new)
open(path, "w").write(text)
print(f"fault {name} planted in {path}")
