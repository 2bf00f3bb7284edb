rtl/capture.sv
rtl/bank_array.sv
rtl/sram_256x128.sv
tb/models/fakeram_256x128.sv
tests/unit/capture_tb.sv
