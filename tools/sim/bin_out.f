rtl/bin_out.sv
rtl/bank_array.sv
rtl/sram_256x128.sv
tb/models/fakeram_256x128.sv
tests/unit/bin_out_tb.sv
