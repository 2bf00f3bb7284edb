# VIEWS OF THE ROUTED BLOCK
# Run once a corner and mode: with several corners loaded the fast model would
# take the slow clock-to-output delays.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set design prach_fde

# LIBRARIES
set process [dict get {slow SS fast FF} $corner]
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavor {LVT SLVT} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${process}_nldm_*] 0]
  }
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$memory.lib
}

read_db $::env(HANDOFF_ODB)

# PARASITICS
# The timer sees the wires only once the written file is read back.
set spef $out/${design}_$corner.spef
if {$mode eq "func"} {
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# CONSTRAINTS
# The ports' driving cells stay out of the views, so the chip adds its own.
set ::clock_tree_built 1
set ::env(HANDOFF_MODEL) 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
if {$corner eq "slow"} {
  write_sdc $out/${design}_$mode.sdc
}

# Mean clock arrival at the registers, which the port budgets count from
foreach clock {clk pclk} {
  puts [format "mean arrival %s %s %s: %.1f ps" $clock $mode $corner [mean_clock_arrival $clock]]
}

# A clock gate whose test enable is held high passes no edge in the timer, so
# every register behind a gate would drop out of the shift model. The scan
# enable is held at the scan flops instead and left free at the gates.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
}

# TIMING MODEL
write_timing_model -library_name ${design}_${mode}_$corner $out/${design}_${mode}_$corner.lib

# CORNER-FREE VIEWS
if {$mode eq "func" && $corner eq "slow"} {
  # NETLIST AND ABSTRACT
  # The abstract's M6 and M7 obstructions are rewritten around the reserved
  # tracks afterwards, against the real metal in the unbloated copy.
  write_verilog $out/$design.v
  write_abstract_lef $work/${design}_abstract.lef

  # The reserved tracks' own blockages come off first, so that the copy holds
  # wires and vias only. Nothing is written back to the database.
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] in {M6 M7}} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef -bloat_factor 0 $work/${design}_metal.lef

  # PIN ORDER
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $units}]
        set y [expr {double([$box yMin] + [$box yMax]) / 2 / $units}]
        if {[$box xMin] <= [$die xMin]} {
          lappend rows [list west [expr {-$y}] [$bterm getName] $layer $x $y]
        } elseif {[$box xMax] >= [$die xMax]} {
          lappend rows [list east [expr {-$y}] [$bterm getName] $layer $x $y]
        } elseif {[$box yMax] >= [$die yMax]} {
          lappend rows [list north $x [$bterm getName] $layer $x $y]
        } else {
          lappend rows [list south $x [$bterm getName] $layer $x $y]
        }
      }
    }
  }

  # West and east edges run north to south, north and south edges west to east
  set pins [open $out/$design.pins w]
  puts $pins [format "%-6s %5s  %-28s %-5s %10s %10s" edge order pin layer x y]
  foreach edge {west east north south} {
    set order 0
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
      lassign $row edge key name layer x y
      puts $pins [format "%-6s %5d  %-28s %-5s %10.3f %10.3f" $edge [incr order] $name $layer $x $y]
    }
  }
  close $pins
}
