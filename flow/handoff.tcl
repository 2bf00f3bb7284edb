# VIEWS OF THE ROUTED BLOCK
# Run once a corner: with several corners loaded the fast model would take the
# slow clock-to-output delays.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set design prach_fde

# LIBRARIES
set process [dict get {slow SS fast FF} $corner]
foreach flavor {L SL} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}VT_${process}_*.lib*] {
    read_liberty $library
  }
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$memory.lib
}

read_db $::env(HANDOFF_ODB)

# PARASITICS
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${design}_$corner.spef

# TIMING MODEL
# The ports' driving cells stay out of the model, so the chip adds its own.
set ::env(HANDOFF_MODEL) 1
read_sdc $::env(HANDOFF_SDC)
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

# CORNER-FREE VIEWS
if {$corner eq "slow"} {
  write_verilog $out/$design.v
  write_abstract_lef $out/$design.lef
  write_sdc $out/${design}_func.sdc

  set block [ord::get_db_block]
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  set rows {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set x [expr {double([$box xMin] + [$box xMax]) / 2 / $units}]
      set y [expr {double([$box yMin] + [$box yMax]) / 2 / $units}]
      if {[$box xMin] <= [$die xMin]} {
        lappend rows [list west [expr {-$y}] $x $y [$bterm getName]]
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend rows [list east [expr {-$y}] $x $y [$bterm getName]]
      } elseif {[$box yMax] >= [$die yMax]} {
        lappend rows [list north $x $x $y [$bterm getName]]
      } else {
        lappend rows [list south $x $x $y [$bterm getName]]
      }
    }
  }

  # Edge, then north to south or west to east along it
  set pins [open $out/$design.pins w]
  foreach row [lsort -real -index 1 [lsort -index 0 $rows]] {
    lassign $row edge key x y name
    puts $pins [format "%-6s %-28s %10.3f %10.3f" $edge $name $x $y]
  }
  close $pins
}
