rtl/occ_ctrl.sv
tests/unit/occ_ctrl_tb.sv
