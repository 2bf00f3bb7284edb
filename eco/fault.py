#!/usr/bin/env python3
# Deliberate test bug: plants one fault of the occasion-done logic in the
# patched copy of the RTL, for the sign-off's faults check.
import sys

SOURCE = "build/prach_fde_eco1/src/rtl/"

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

# A copy of the ECO netlist whose new event flop loads its own output, for
# the equivalence proof's bad input
if len(sys.argv) == 4 and sys.argv[1] == "netlist":
    text = open(sys.argv[2]).read()
    old = ".D(eco1_net_u_cfg_cdc__0513_),"
    if text.count(old) != 1:
        sys.exit(f"fault netlist: the D pin of core_events[3] is not in {sys.argv[2]} once")
    open(sys.argv[3], "w").write(text.replace(old, ".D(eco1_net_u_cfg_cdc_core_events_3___DFF_P__QN),"))
    print(f"fault netlist written to {sys.argv[3]}")
    sys.exit(0)

name = sys.argv[1] if len(sys.argv) == 2 else ""
if name not in FAULTS:
    sys.exit(f"usage: eco/fault.py {{{','.join(FAULTS)}}} | netlist IN OUT")
file_name, old, new = FAULTS[name]
path = SOURCE + file_name
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"fault {name}: the line to change is not in {path} once")
open(path, "w").write(text.replace(old, new))
print(f"fault {name} planted in {path}")
