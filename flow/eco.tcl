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
# mode is repaired too, for its own clocks and the tester's port budgets.
# Setup and design repair come first, with the hold buffers barred. The hold
# round then frees them, and its own setup repair adds no buffers, so that
# only hold repair places them.
remove_fillers
set route_args [list -droute_end_iter 20 -verbose 0]
foreach mode $::env(ECO_MODES) {
  read_mode $mode
  repair_routed -rounds 3 -setup_margin 0 -skip_hold -extract_args $extract -route_args $route_args
  unset_dont_use $::env(HOLD_REPAIR_CELLS)
  repair_routed -rounds 3 -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) -skip_design \
    -repair_args [list -skip_buffering] -extract_args $extract -route_args $route_args
  set_dont_use $::env(HOLD_REPAIR_CELLS)
  report_eco "after, $mode"
}
read_mode func
extract_parasitics -for_timing {*}$extract
report_eco "after, func"

# SCAN ENABLE TREE
# The tree is dont_touch, and case analysis holds it in both modes, so the
# repairs leave it alone. Drivers whose loads see more than the target slew
# at the slow corner are sized up here.
proc scan_enable_slews {} {
  set slews {}
  foreach net [get_nets {scan_en scan_enable_*}] {
    set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
    set driver [expr {[llength $driver] ? [get_full_name $driver] : ""}]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lappend slews [list [get_property $pin slew_max] [get_full_name $pin] $driver]
    }
  }
  return [lsort -real -decreasing -index 0 $slews]
}

set sizes {BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set block [ord::get_db_block]
set target $::env(ECO_SCAN_ENABLE_SLEW)
unset_case_analysis [get_ports scan_en]
set slews [scan_enable_slews]
lassign [lindex $slews 0] slew pin
utl::info FLW 917 "Scan enable tree before the ECO: worst slew [format %.1f $slew] ps at $pin (slow corner, extracted)."
set sized 0
for {set round 0} {$round < 3 && $slew > $target} {incr round} {
  set drivers {}
  foreach entry $slews {
    lassign $entry load_slew load_pin driver
    if {$load_slew > $target && $driver ne ""} {
      lappend drivers [$block findInst $driver]
    }
  }

  # Only the resized drivers may move in legalization
  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach inst [lsort -unique $drivers] {
    set size [lsearch -exact $sizes [regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] ""]]
    if {$size < 0 || $size == [llength $sizes] - 1} {
      utl::warn FLW 918 "Scan enable driver [$inst getName] is not sized up."
      continue
    }
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]_ASAP7_75t_L]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL" && [[$iterm getNet] getWire] != "NULL"} {
        odb::dbWire_destroy [[$iterm getNet] getWire]
      }
    }
    incr sized
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 20 -verbose 0
  extract_parasitics -for_timing {*}$extract
  set slews [scan_enable_slews]
  lassign [lindex $slews 0] slew pin
}
set_case_analysis 0 [get_ports scan_en]
utl::info FLW 919 "Scan enable tree after the ECO: $sized drivers sized up, worst slew [format %.1f $slew] ps at $pin (slow corner, extracted)."
if {$sized} {
  report_eco "after scan enable sizing, func"
}

# FILL AND SUPPLIES
source $::env(FLOW_DIR)/decap.tcl
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
