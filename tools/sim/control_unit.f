rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/reset_sync_clocked.sv
rtl/clock_gate.sv
rtl/txp_pipe.sv
rtl/apb_regs.sv
rtl/cfg_cdc.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tests/unit/control_tb.sv
