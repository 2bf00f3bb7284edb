tb/models/fakeram_256x128.sv
rtl/sram_256x128.sv
rtl/bank_array.sv
tests/unit/bank_tb.sv
