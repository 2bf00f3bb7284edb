tb/models/ICGx8DC_ASAP7_75t_SL.sv
tb/models/fakeram_256x128.sv
rtl/memory_clock_gate.sv
rtl/sram_256x128.sv
rtl/bank_array.sv
tests/unit/bank_tb.sv
