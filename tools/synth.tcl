lassign $argv out_dir num_bfly threads
set sources [lrange $argv 3 end]
set top prach_fde
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES
# Slow corner, LVT first. The macros come last because the first file sets the units.
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {L SL} {
    read_liberty \
        $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_128x64.lib

# The platform's own list, and the x4 flip-flops, which have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
# The two clock gates in use. The memory wrappers instantiate the larger one for
# their 25 fF clock pins.
unset_dont_use {ICGx1_ASAP7_75t_L ICGx8DC_ASAP7_75t_SL}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# WIRES
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_128x64.lef
flow_source $platform/setRC.tcl

# SOURCES
read_rtl -top $top -parameter NUM_BFLY=$num_bfly -ignore_assertions {*}$sources

# REGISTERS
# Registers keep their names and polarity and are never joined, so the sign-off's register-by-register check can pair them.
set_design_rules -same_polarity -keep_tap_names -keep_macros
set_register_policy keep
set_keep_registers
# The APB registers keep their multiplexers. A gate on pclk makes the tree
# builder give up its skew on purpose for both clocks, which cost the clk tree
# a level and 25 ps of insertion, for little power at 100 MHz.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4 -max_bits 10 -except {u_apb_regs}

# HIERARCHY
# The units stay apart only to name their cells. Logic is still optimised across their borders.
set_keep_hierarchy -all -min_size 200 -across

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

# The layout and sign-off derate cell delays by 1.05. Synthesis builds for
# 1.10, so that the carries of deep adders and products keep room for what
# its own estimate of the layout leaves out.
set_timing_derate -late 1.10 -cell_delay

# BUILD
synthesize -effort high -stages $out_dir/hints
write_hints $out_dir/hints

# RESULTS
write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 5000 -format end > $out_dir/endpoints.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_memories > $out_dir/memories.txt
report_results
