source $::env(FLOW_DIR)/generated/yield_rules.tcl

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

write_def $::env(RESULTS_DIR)/2_floorplan.def
