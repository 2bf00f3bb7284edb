rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/reset_sync_clocked.sv
rtl/clock_gate.sv
rtl/memory_clock_gate.sv
rtl/sram_256x128.sv
rtl/sram_256x64.sv
rtl/sram_128x64.sv
rtl/smp_in.sv
rtl/nco_cordic.sv
rtl/nco_mixer.sv
rtl/decim_queue.sv
rtl/decim_pairing.sv
rtl/decim_fir.sv
rtl/decim_engine.sv
rtl/capture.sv
rtl/bank_array.sv
rtl/xform_dft3.sv
rtl/xform_bfly.sv
rtl/xform_lane.sv
rtl/xform_engine.sv
rtl/bin_out.sv
rtl/occ_ctrl.sv
rtl/apb_regs.sv
rtl/cfg_cdc.sv
rtl/txp_pipe.sv
rtl/prach_fde.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/ICGx8DC_ASAP7_75t_SL.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_128x64.sv
