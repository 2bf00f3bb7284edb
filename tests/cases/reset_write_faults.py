#!/usr/bin/env python3
# Deliberate test bug: plants one fault of the APB reset's write refusal in
# rtl/, for the sign-off's faults check, which runs it in a copy of the project.
import sys

SOURCE = "rtl/"

REFUSAL = "assign write_refused = apb_write && prst_next;"
ABANDON = "      slverr_reg <= apb_enable && !ready_reg;"
IDLE = """    end else if (apb_enable && ready_reg) begin
      slverr_reg <= 1'b0;
      rdata_reg <= '0;
"""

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
CTRL_BLOCK_AHEAD = """    if (apb_sel && apb_enable && apb_write && apb_ready && word == WORD_CTRL && !illegal) begin
      filt_en <= apb_wdata[0];
      mode <= apb_wdata[1];
      format <= apb_wdata[3:2];
    end else if (prst) begin
      filt_en <= 1'b0;
      mode <= 1'b0;
      format <= 2'd0;
    end"""

CLEAR_BLOCK = """    if (prst)
      event_clear <= '0;
    else if (copy_start || (write_done && word == WORD_EVENTS))"""

# A refused write always ends while prst holds, so the clear request loads
# ahead of prst at the end of any access to EVENTS
CLEAR_BLOCK_ANY_END = """    if (apb_sel && apb_enable && apb_write && ready_reg && word == WORD_EVENTS)
      event_clear <= event_clear | apb_wdata[3:0];
    else if (prst)
      event_clear <= '0;
    else if (copy_start || (write_done && word == WORD_EVENTS))"""

# Each fault is a list of edits to apb_regs.sv, and the text of every edit must be there once.
FAULTS = {
    "no_refusal": [(REFUSAL, "assign write_refused = 1'b0;")],
    "read_refused": [(REFUSAL, "assign write_refused = prst_next;")],
    # one cycle late, so a write set up at P3 ends with OKAY and is lost
    "late_refusal": [(REFUSAL, "assign write_refused = apb_write && prst;")],
    "refused_lands": [(CLEAR_BLOCK, CLEAR_BLOCK_ANY_END)],
    "ctrl_ahead": [(CTRL_BLOCK, CTRL_BLOCK_AHEAD)],
    "core_reset_term": [(REFUSAL, "assign write_refused = apb_write && core_rst;")],
    "abandon_okay": [(ABANDON, "      slverr_reg <= 1'b0;")],
    # release 1.6's combinational refusal
    "unregistered": [("assign apb_slverr = slverr_reg;",
                      "assign apb_slverr = slverr_reg || (prst && write_done);")],
    "idle_kept": [(IDLE, "    end else if (apb_enable && ready_reg) begin\n")],
}

name = sys.argv[1] if len(sys.argv) == 2 else ""
if name not in FAULTS:
    sys.exit(f"usage: tests/cases/reset_write_faults.py {{{','.join(FAULTS)}}}")
path = SOURCE + "apb_regs.sv"
text = open(path).read()
for old, new in FAULTS[name]:
    if text.count(old) != 1:
        sys.exit(f"fault {name}: the text to change is not in {path} once")
    text = text.replace(old, new)
open(path, "w").write(text)
print(f"fault {name} planted in {path}")
