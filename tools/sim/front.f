--timescale 1ns/1ps
rtl/smp_in.sv
rtl/nco_cordic.sv
rtl/nco_mixer.sv
rtl/decim_queue.sv
rtl/decim_pairing.sv
rtl/decim_fir.sv
rtl/decim_engine.sv
rtl/memory_clock_gate.sv
rtl/sram_256x64.sv
tb/models/ICGx8DC_ASAP7_75t_SL.sv
tb/models/fakeram_256x64.sv
tests/unit/front_tb.sv
