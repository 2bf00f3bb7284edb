tb/axis_checker.sv
tb/transit_checker.sv
tb/prach_fde_tb.sv
