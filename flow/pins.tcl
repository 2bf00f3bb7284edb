source $::env(RESULTS_DIR)/floorplan_plan.tcl

lassign [ord::get_die_area] die_left die_bottom die_right die_top
set depth 0.192

foreach pin $fp_pins {
  lassign $pin name edge position
  switch $edge {
    left {
      place_pin -pin_name $name -layer M4 -pin_size [list $depth 0.024] \
        -location [list [expr {$die_left + $depth / 2}] $position]
    }
    right {
      place_pin -pin_name $name -layer M4 -pin_size [list $depth 0.024] \
        -location [list [expr {$die_right - $depth / 2}] $position]
    }
    top {
      place_pin -pin_name $name -layer M5 -pin_size [list 0.024 $depth] \
        -location [list $position [expr {$die_top - $depth / 2}]]
    }
    bottom {
      place_pin -pin_name $name -layer M5 -pin_size [list 0.024 $depth] \
        -location [list $position [expr {$die_bottom + $depth / 2}]]
    }
  }
}

# Every port must have a place
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 901 "Port [$bterm getName] has no place in the floorplan."
  }
}
