tb/models/ICGx8DC_ASAP7_75t_SL.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram7_128x64.sv
rtl/memory_clock_gate.sv
rtl/sram_256x128.sv
rtl/sram_128x64.sv
rtl/bank_array.sv
rtl/xform_bfly.sv
rtl/xform_dft3.sv
rtl/xform_lane.sv
rtl/xform_engine.sv
tests/unit/xform_tb.sv
