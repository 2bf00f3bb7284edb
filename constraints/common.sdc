# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so their own delays get twice the derate of the cells.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# PORT DRIVE AND LOAD
# The block's timing models are written without the driving cells, so that the
# chip counts its own drivers once.
if {![info exists ::env(HANDOFF_MODEL)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# CLOCK CROSSINGS
# Every signal between clk and pclk enters a two-stage synchronizer or is held stable by a request and acknowledge handshake.
# The bound keeps each such wire short, so the synchronizer gets nearly the whole period to settle.
# It is one core period of the 1.1 GHz grade (909 ps), in both grades and both modes, because the bound has no mode.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Hold between the unrelated clocks means nothing, because the capturing edge can fall anywhere.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
