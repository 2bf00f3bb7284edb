set platform $::env(FLOW_HOME)/platforms/asap7
set work $::env(ROUTE_WORK)
source $::env(ROUTE_RULES)
file mkdir $work

# ABSTRACT
# The cell library gives the rows' site only.
read_lef [lindex [glob $platform/lef/asap7_tech_*.lef] 0]
read_lef [lindex [glob $platform/lef/asap7sc7p5t_28_L_*.lef] 0]
read_lef $::env(ROUTE_LEF)
set db [ord::get_db]
set master [$db findMaster prach_fde]
set units [[$db getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]

# The copy sits at a multiple of 0.192 um, where the chip's tracks meet the
# block's, with room around it for the test pins.
set origin_x 11.136
set origin_y 3.072
set die_x [expr {$origin_x * 2 + $width}]
set die_y [expr {$origin_y * 2 + $height}]

# TEST NETS
# One net on every second reserved track of both layers, from pin to pin
# across the whole die, starting at the track that ROUTE_PARITY names. With a
# net on every track at once the global router counted less room than the
# tracks give and sent most nets round the copy, so each half runs alone.
set nets {}
foreach entry $yield_reserved_tracks {
  lassign $entry layer direction offset pitch track_width period
  set step [expr {$pitch * $period}]
  set span [expr {$direction eq "horizontal" ? $height : $width}]
  set last [expr {int(floor(($span - $offset - $track_width / 2) / $step))}]
  for {set index $::env(ROUTE_PARITY)} {$index <= $last} {incr index 2} {
    lappend nets [list ${layer}_$index $layer $direction [expr {$offset + $index * $step}]]
  }
}
set handle [open $work/chip_top.v w]
puts $handle "module chip_top ([join [lmap net $nets {string cat [lindex $net 0] _a , [lindex $net 0] _b}] {, }]);"
foreach net $nets {
  set name [lindex $net 0]
  puts $handle "  input ${name}_a;\n  output ${name}_b;\n  assign ${name}_b = ${name}_a;"
}
puts $handle "endmodule"
close $handle
read_verilog $work/chip_top.v
link_design chip_top

# FLOORPLAN
initialize_floorplan -die_area [list 0 0 $die_x $die_y] -core_area [list 0 0 $die_x $die_y] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set copy [odb::dbInst_create $block $master u_copy]
$copy setOrigin [expr {round($origin_x * $units)}] [expr {round($origin_y * $units)}]
$copy setPlacementStatus FIRM
foreach net $nets {
  lassign $net name layer direction position
  if {$direction eq "horizontal"} {
    set y [expr {$origin_y + $position}]
    place_pin -pin_name ${name}_a -layer $layer -location [list 0.1 $y] -pin_size {0.2 0.032}
    place_pin -pin_name ${name}_b -layer $layer -location [list [expr {$die_x - 0.1}] $y] -pin_size {0.2 0.032}
  } else {
    set x [expr {$origin_x + $position}]
    place_pin -pin_name ${name}_a -layer $layer -location [list $x 0.1] -pin_size {0.032 0.2}
    place_pin -pin_name ${name}_b -layer $layer -location [list $x [expr {$die_y - 0.1}]] -pin_size {0.032 0.2}
  }
}

# ROUTE
# Only the reserved layers, so a net that cannot cross the copy there goes
# round it or stays open.
set_routing_layers -signal M6-M7
set failed [catch {
  global_route
  detailed_route -output_drc $work/drc.rpt
} error]
if {$failed} {
  puts "FAIL  route over the block: the router stopped: $error"
  exit 1
}
write_def $work/chip_top.def

# CHECK
# A net passes when its wire stays on its track and runs the die's length, no
# less, which an open net would, and no more, which it cannot round the copy.
set faults 0
foreach net $nets {
  lassign $net name layer direction position
  set wire [[$block findNet ${name}_a] getWire]
  if {$wire eq "NULL"} {
    puts "FAIL  $name: not routed"
    incr faults
    continue
  }
  set length [expr {double([$wire getLength]) / $units}]
  set span [expr {$direction eq "horizontal" ? $die_x : $die_y}]
  set box [$wire getBBox]
  set cross [expr {double($direction eq "horizontal" ? [$box dy] : [$box dx]) / $units}]
  if {$length > $span || $length < $span - 0.5 || $cross > 0.032 + 1e-6} {
    puts [format "FAIL  %s: %.3f um of wire across a %.3f um die, %.3f um wide across its track" $name $length $span $cross]
    incr faults
  }
}
puts [format "%s  route over the block: %d nets on reserved tracks, %d straight across the die" \
  [expr {$faults ? "FAIL" : "PASS"}] [llength $nets] [expr {[llength $nets] - $faults}]]
set violations [llength [lsearch -all [split [read [set handle [open $work/drc.rpt]]] "\n"] "*violation type*"]]
close $handle
puts "[expr {$violations ? "FAIL" : "PASS"}]  router violations: $violations"
incr faults [expr {$violations > 0}]
puts "$faults failed"
exit [expr {$faults > 0}]
