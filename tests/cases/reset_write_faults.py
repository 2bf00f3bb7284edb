#!/usr/bin/env python3
# Deliberate test bug: plants one fault of the reset-release write refusal in
# rtl/, for the sign-off's faults check, which runs it in a copy of the project.
import sys

SOURCE = "rtl/"

HOLD = "assign hold_write = apb_write && prst && !mem_command && !access_error;"
SETUP_READY = "      ready_reg <= !(mem_command && !access_error) && !hold_write;"
SETUP_READY_PLAIN = "      ready_reg <= !(mem_command && !access_error);"
ABANDON = "      slverr_reg <= apb_enable && !ready_reg;"
HELD_END = """    end else if (write_held) begin
      ready_reg <= 1'b1;
    end"""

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

CLEAR_BLOCK = """    else if (copy_start || (write_done && word == WORD_EVENTS))
      event_clear <= (copy_start ? 4'd0 : event_clear) | (write_done && word == WORD_EVENTS ? apb_wdata[3:0] : 4'd0);"""

# The clear request loads at the end of any access to EVENTS, refused or not
CLEAR_BLOCK_ANY_END = """    else if (copy_start || (apb_sel && apb_enable && apb_write && ready_reg && word == WORD_EVENTS))
      event_clear <= (copy_start ? 4'd0 : event_clear) | (apb_sel && apb_enable && apb_write && ready_reg && word == WORD_EVENTS ? apb_wdata[3:0] : 4'd0);"""

# Each fault is a list of edits to apb_regs.sv, and the text of every edit must be there once.
FAULTS = {
    # no wait state and no refusal, as in release 1.5
    "no_refusal": [(SETUP_READY, SETUP_READY_PLAIN),
                   (ABANDON, "      slverr_reg <= 1'b0;")],
    # reads set up while prst holds wait and are refused like writes
    "read_refused": [(HOLD, HOLD.replace("apb_write && prst", "prst"))],
    # a held write is refused even when prst has gone at the end of its wait state
    "late_refused": [(HELD_END, HELD_END.replace("      ready_reg <= 1'b1;\n",
                                                 "      ready_reg <= 1'b1;\n      slverr_reg <= 1'b1;\n"))],
    "refused_lands": [(CLEAR_BLOCK, CLEAR_BLOCK_ANY_END)],
    "ctrl_ahead": [(CTRL_BLOCK, CTRL_BLOCK_AHEAD)],
    # the core reset in place of prst decides the wait state
    "core_reset_term": [(HOLD, HOLD.replace("&& prst &&", "&& core_rst &&"))],
    # only a held write is refused, and a command that prst abandons ends with OKAY
    "abandon_okay": [(ABANDON, "      slverr_reg <= write_held;")],
    # release 1.6's combinational refusal with no wait state
    "unregistered": [(SETUP_READY, SETUP_READY_PLAIN),
                     ("assign apb_slverr = slverr_reg;",
                      "assign apb_slverr = slverr_reg || (prst && write_done);")],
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
