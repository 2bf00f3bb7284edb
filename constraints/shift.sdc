set clk_period 10000
set pclk_period 10000
source constraints/common.sdc

# MODE
# Shift mode holds the scan shift enable and the test mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# RESETS
# The tester holds both resets inactive for the whole shift, as the scan procedure says.
# While scan_en is high every scan flop takes SI, and the resets reach the registers only through their D logic, so no reset path is left to time here.
set_case_analysis 1 [get_ports {rst_n presetn}]

# CORE PORTS
# The tester drives and strobes every pin at the same point of its cycle.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set core_inputs [get_ports {s_axis_smp_* occ_strobe m_axis_bin_tready txp_in_*}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {m_axis_bin_tdata* m_axis_bin_tkeep* m_axis_bin_tuser* m_axis_bin_tlast m_axis_bin_tvalid txp_out_*}]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB
set apb [at_mean_arrival pclk]

set apb_inputs [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN PORTS
# Chain 0 holds the pclk registers and the other chains the clk registers.
foreach chain {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    set_input_delay {*}$core -max 4000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$core -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$core -max 4000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$core -min 0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[0]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[0]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[0]}]
