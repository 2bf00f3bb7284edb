# CELLS OF EACH UNIT IN 20 UM STRIPS FROM WEST TO EAST
read_db $::env(UNIT_MAP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip 20
set counts [dict create]
set strips 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    set unit "(top)"
  }
  set index [expr {int([lindex [$inst getLocation] 0] / double($dbu) / $strip)}]
  set strips [expr {max($strips, $index + 1)}]
  dict incr counts "$unit $index"
}

# Top-level cells are the repair, port and tree buffers
set units [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]]
puts -nonewline [format "%-18s" "unit / x (um)"]
for {set index 0} {$index < $strips} {incr index} {
  puts -nonewline [format "%6d" [expr {$index * $strip}]]
}
puts ""
foreach unit $units {
  puts -nonewline [format "%-18s" $unit]
  for {set index 0} {$index < $strips} {incr index} {
    if {[dict exists $counts "$unit $index"]} {
      puts -nonewline [format "%6d" [dict get $counts "$unit $index"]]
    } else {
      puts -nonewline [format "%6s" .]
    }
  }
  puts ""
}
