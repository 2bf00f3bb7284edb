create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_input_delay 450 -clock clk [get_ports s_axis_smp_tvalid]
set_input_delay 450 -clock clk [get_ports s_axis_smp_tready]
set_output_delay 400 -clock clk [get_pins u_bin_out.valid_reg/Q]
source constraints/common.sdc
