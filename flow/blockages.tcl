source $::env(FLOW_DIR)/generated/yield_rules.tcl
source $::env(FLOW_DIR)/power_stacks.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# One track in four on M6 and M7 carries no wire of any kind
foreach entry $yield_reserved_tracks {
  lassign $entry layer_name direction offset pitch width period
  set layer [$tech findLayer $layer_name]
  set offset [expr {round($offset * $dbu)}]
  set pitch [expr {round($pitch * $dbu)}]
  set half [expr {round($width * $dbu) / 2}]
  if {$direction eq "horizontal"} {
    set low [$die yMin]
    set high [$die yMax]
  } else {
    set low [$die xMin]
    set high [$die xMax]
  }
  set count 0
  for {set center $offset} {$center < $high} {incr center [expr {$pitch * $period}]} {
    if {$center - $half < $low || $center + $half > $high} {
      continue
    }
    if {$direction eq "horizontal"} {
      odb::dbObstruction_create $block $layer [$die xMin] [expr {$center - $half}] [$die xMax] [expr {$center + $half}]
    } else {
      odb::dbObstruction_create $block $layer [expr {$center - $half}] [$die yMin] [expr {$center + $half}] [$die yMax]
    }
    incr count
  }
  utl::info FLW 907 "Reserved $count tracks on $layer_name."
}

# GAPS BETWEEN THE BANKS
# The gap between the lower and upper bank of a column carries the towers'
# east-west buses at mid-height, so the placer keeps cells out of it. The
# blockage is soft, because the gap's taps and row ends stay.
set gaps 0
foreach lower [$block getInsts] {
  if {![string match fakeram_256x128 [[$lower getMaster] getName]]} {
    continue
  }
  set low_box [$lower getBBox]
  foreach upper [$block getInsts] {
    if {![string match fakeram_256x128 [[$upper getMaster] getName]]} {
      continue
    }
    set high_box [$upper getBBox]
    if {[$high_box xMin] != [$low_box xMin] || [$high_box yMin] <= [$low_box yMax]} {
      continue
    }
    set gap [odb::dbBlockage_create $block [$low_box xMin] [$low_box yMax] [$low_box xMax] [$high_box yMin]]
    $gap setSoft
    incr gaps
  }
}
utl::info FLW 923 "Placement blocked in $gaps gaps between banks."

write_def $::env(RESULTS_DIR)/2_floorplan.def
