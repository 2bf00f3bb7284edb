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
  # Functional mode is timed at the grade that the layout is built to
  if {$mode eq "func"} {
    source $::env(FLOW_SDC)
  } else {
    source constraints/$mode.sdc
  }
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

# Fillers leave the rows for the moved and new cells and come back at the end
remove_fillers

# CLOCK TRUNKS
# Two cases break the rule that a clock net above the leaves routes on M5 and
# M6 alone. A tree buffer that abuts the clock gate in front of it leaves
# their net no room for a trunk, and where an M6 landing of the grid blocks a
# trunk's track, detailed routing can jog the trunk through a short M4 wire
# between two M5 wires. The rules' report is run on the routed database. Each
# such buffer moves 3 um north or south to a free site, and each net with a
# stray shape below M5 is routed again with that shape's place blocked on its
# own layer for the one route. This comes ahead of the repairs, so that they
# time the clock as it is finally routed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc clock_faults {tag} {
  set def_file $::env(RESULTS_DIR)/5_4_eco_$tag.def
  write_def $def_file
  catch {exec python3 $::env(PROJECT_DIR)/scripts/yield_report.py --examples 10000 $def_file} report
  file delete $def_file
  if {![regexp {(PASS|FAIL)  clock layers} $report]} {
    utl::error FLW 941 "The yield report gave no clock layer result: [string range $report 0 400]"
  }
  set strays {}
  foreach {line net layer x1 y1 x2 y2} [regexp -all -inline -line \
      {^\s+(\S+) (?:wire|patch) on (M[1-4]), [\d.]+ um, from \(([\d.]+), ([\d.]+)\) to \(([\d.]+), ([\d.]+)\)} $report] {
    lappend strays [list $net $layer $x1 $y1 $x2 $y2]
  }
  set bare {}
  foreach {line net} [regexp -all -inline -line {^\s+(\S+) has no trunk} $report] {
    lappend bare $net
  }
  return [list $strays $bare]
}

lassign [clock_faults before] strays bare
utl::info FLW 942 "[llength $bare] clock nets above the leaves without a trunk and [llength $strays] trunk shapes below M5 after routing."
if {[llength $strays] || [llength $bare]} {
  set tech [[ord::get_db] getTech]
  set margin [expr {round(0.1 * $dbu)}]
  set step [expr {round(3.0 * $dbu)}]
  set core [$block getCoreArea]
  set blocked {}
  set nets {}
  global_route -start_incremental
  set moved {}
  foreach name $bare {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      set y [expr {$y + $step + [[$inst getMaster] getHeight] < [$core yMax] ? $y + $step : $y - $step}]
      $inst setLocation $x $y
      lappend moved $inst
      foreach pin [$inst getITerms] {
        if {[$pin getNet] != "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND}} {
          lappend nets [[$pin getNet] getName]
        }
      }
    }
  }
  if {[llength $moved]} {
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
  }
  foreach stray $strays {
    lassign $stray name layer x1 y1 x2 y2
    lappend blocked [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
      [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]]
    lappend nets $name
  }
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 20 -verbose 0
  foreach obstruction $blocked {
    odb::dbObstruction_destroy $obstruction
  }
  lassign [clock_faults after] strays bare
  utl::info FLW 943 "[llength $moved] tree buffers moved and [llength [lsort -unique $nets]] nets routed again;\
 [llength $bare] nets without a trunk and [llength $strays] trunk shapes below M5 left."
}

# REPAIR
# Shift mode is repaired too, for its own clocks and the tester's port budgets.
# Setup and design repair come first, with the hold buffers barred. The hold
# round then frees them, and its own setup repair adds no buffers, so that
# only hold repair places them.
set route_args [list -droute_end_iter 20 -verbose 0]
foreach mode $::env(ECO_MODES) {
  read_mode $mode
  repair_routed -rounds 3 -setup_margin $::env(ECO_SETUP_MARGIN) -skip_hold -extract_args $extract -route_args $route_args
  unset_dont_use $::env(HOLD_REPAIR_CELLS)
  repair_routed -rounds 3 -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -skip_design \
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

lassign [clock_faults final] strays bare
if {[llength $strays] || [llength $bare]} {
  utl::warn FLW 944 "[llength $bare] clock nets above the leaves without a trunk and [llength $strays] trunk shapes below M5 after the repairs."
}

# FILL AND SUPPLIES
source $::env(FLOW_DIR)/decap.tcl
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
