source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FLOW_DIR)/padding.tcl
source $::env(PROJECT_DIR)/tools/layout.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Each mode's constraints, read against the built tree
proc read_mode {mode} {
  set ::clock_tree_built 1
  set here [pwd]
  cd $::env(PROJECT_DIR)
  source constraints/$mode.sdc
  cd $here
  set_propagated_clock [all_clocks]
}

proc report_eco {stage} {
  puts "ECO $stage"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
}

set extract [list -ext_model_file $::env(RCX_RULES)]
read_mode func
extract_parasitics -for_timing {*}$extract
report_eco "before, func"

# REPAIR
# Fillers leave the rows for the new cells and come back at the end. Shift
# mode is repaired too, because its reset bypass makes the reset tree a
# path from rst_n to every register.
remove_fillers
foreach mode $::env(ECO_MODES) {
  read_mode $mode
  repair_routed -rounds 3 -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) \
    -extract_args $extract -route_args [list -droute_end_iter 20 -verbose 0]
  report_eco "after, $mode"
}
read_mode func
extract_parasitics -for_timing {*}$extract
report_eco "after, func"

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
