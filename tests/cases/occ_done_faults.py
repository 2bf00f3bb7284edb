#!/usr/bin/env python3
# Deliberate test bug: plants one fault of the occasion-done logic in rtl/,
# for the sign-off's faults check, which runs it in a copy of the project.
import sys

SOURCE = "rtl/"

FAULTS = {
    "any_stream": ("occ_ctrl.sv",
                   "assign occ_done = state == DRAIN && out_done && last_out;",
                   "assign occ_done = state == DRAIN && out_done;"),
    "clear_wins": ("cfg_cdc.sv",
                   "core_events <= (core_events & ~event_clear) | {occ_done, filt_ovf, id_err, strobe_ign};",
                   "core_events <= ({occ_done, 3'd0} | (core_events & ~event_clear)) & ~{event_clear[3], 3'd0}"
                   " | {1'b0, filt_ovf, id_err, strobe_ign};"),
    "reset_keeps": ("cfg_cdc.sv",
                    "      core_events <= '0;",
                    "      core_events <= {core_events[3], 3'd0};"),
    "no_clear": ("apb_regs.sv",
                 "apb_wdata[3:0] : 4'd0);",
                 "{1'b0, apb_wdata[2:0]} : 4'd0);"),
    "not_read": ("apb_regs.sv",
                 "read_value = {28'd0, events_sync};",
                 "read_value = {28'd0, 1'b0, events_sync[2:0]};"),
}

name = sys.argv[1] if len(sys.argv) == 2 else ""
if name not in FAULTS:
    sys.exit(f"usage: tests/cases/occ_done_faults.py {{{','.join(FAULTS)}}}")
file_name, old, new = FAULTS[name]
path = SOURCE + file_name
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"fault {name}: the line to change is not in {path} once")
open(path, "w").write(text.replace(old, new))
print(f"fault {name} planted in {path}")
