# MODE
# Functional mode holds the scan shift enable and the test mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ASYNCHRONOUS RESETS
# Both resets are asynchronous at the pins. From rst_n the bound runs through the core synchronizer's clear to every register it resets. Every other use of a pin ends at a synchronizer's first stage.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# The synchronizers take the pins on their own clock, so the pins have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# SAMPLE AND BIN STREAMS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set stream_inputs [get_ports {s_axis_smp_* occ_strobe m_axis_bin_tready}]
set_input_delay {*}$core -max 450 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set bin_outputs [get_ports {m_axis_bin_tdata* m_axis_bin_tkeep* m_axis_bin_tuser* m_axis_bin_tlast m_axis_bin_tvalid}]
set_output_delay {*}$core -max 400 $bin_outputs
set_output_delay {*}$core -min 0 $bin_outputs

# TRANSIT BUS
set_input_delay {*}$core -max 550 [get_ports txp_in_*]
set_input_delay {*}$core -min 0 [get_ports txp_in_*]
set_output_delay {*}$core -max 500 [get_ports txp_out_*]
set_output_delay {*}$core -min 0 [get_ports txp_out_*]

# APB
set apb [at_mean_arrival pclk]

set apb_inputs [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN PORTS
# The chains are idle here but still reach the pins, so they get the budgets of the ports beside them.
# Chain 0 holds the pclk registers and the other chains the clk registers.
foreach chain {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    set_input_delay {*}$core -max 450 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$core -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$core -max 400 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$core -min 0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[0]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[0]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[0]}]
