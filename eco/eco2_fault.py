#!/usr/bin/env python3
# Deliberate test bug: plants one fault of the ECO 2 reset-release logic in
# the patched copy of the RTL, for the sign-off's faults check.
import sys

SOURCE = "build/prach_fde_eco2/src/rtl/"

CTRL_BLOCK = """    if (prst) begin
      filt_en <= 1'b0;
      mode <= 1'b0;
      format <= 2'd0;
    end else if (write_done && word == WORD_CTRL) begin
      filt_en <= apb_wdata[0];
      mode <= apb_wdata[1];
      format <= apb_wdata[3:2];
    end"""

# CTRL loads at the end of any legal access phase, ahead of prst and whatever PSLVERR says
CTRL_BLOCK_LANDS = """    if (apb_sel && apb_enable && apb_write && apb_ready && word == WORD_CTRL && !illegal) begin
      filt_en <= apb_wdata[0];
      mode <= apb_wdata[1];
      format <= apb_wdata[3:2];
    end else if (prst) begin
      filt_en <= 1'b0;
      mode <= 1'b0;
      format <= 2'd0;
    end"""

# Each fault is a list of edits, and the text of every edit must be in its file once.
FAULTS = {
    "no_fix": [("apb_regs.sv",
                "      slverr_reg <= apb_enable && !ready_reg;",
                "      slverr_reg <= 1'b0;"),
               ("apb_regs.sv",
                "assign apb_slverr = slverr_reg || (prst && write_done);",
                "assign apb_slverr = slverr_reg;")],
    "read_refused": [("apb_regs.sv",
                      "(prst && write_done)",
                      "(prst && apb_sel && apb_enable && ready_reg && !slverr_reg)")],
    "late_refused": [("apb_regs.sv",
                      "      slverr_reg <= access_error;",
                      "      slverr_reg <= access_error || (apb_write && prst);")],
    "refused_lands": [("apb_regs.sv",
                       "    if (prst)\n      event_clear <= '0;\n    else if (copy_start",
                       "    if (copy_start")],
    "ctrl_ahead": [("apb_regs.sv", CTRL_BLOCK, CTRL_BLOCK_LANDS)],
    "core_reset_term": [("apb_regs.sv",
                         "(prst && write_done)",
                         "(core_rst && write_done)")],
    "abandon_okay": [("apb_regs.sv",
                      "      slverr_reg <= apb_enable && !ready_reg;",
                      "      slverr_reg <= 1'b0;")],
}

name = sys.argv[1] if len(sys.argv) == 2 else ""
if name not in FAULTS:
    sys.exit(f"usage: eco/eco2_fault.py {{{','.join(FAULTS)}}}")
texts = {}
for file_name, old, new in FAULTS[name]:
    path = SOURCE + file_name
    text = texts.get(path) or open(path).read()
    if text.count(old) != 1:
        sys.exit(f"fault {name}: the text to change is not in {path} once")
    texts[path] = text.replace(old, new)
for path, text in texts.items():
    open(path, "w").write(text)
    print(f"fault {name} planted in {path}")
