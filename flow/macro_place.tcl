source $::env(RESULTS_DIR)/floorplan_plan.tcl

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# A mirrored memory's M4 pins fall between the M4 tracks, which leaves the
# router no access point. Each memory moves by less than a track pitch,
# towards the core, until its pins sit on tracks.
proc track_shift {block inst} {
  set layer [[[ord::get_db] getTech] findLayer M4]
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternY 0] origin count pitch
  set centre ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry pin_layer box
      if {[$pin_layer getName] eq "M4"} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        break
      }
    }
    if {$centre ne ""} {
      break
    }
  }
  if {$centre eq ""} {
    return 0
  }
  set up [expr {($origin - $centre) % $pitch}]
  if {$up == 0} {
    return 0
  }
  set core [$block getCoreArea]
  set box [$inst getBBox]
  if {[$box yMax] + $up <= [$core yMax]} {
    return $up
  }
  return [expr {$up - $pitch}]
}

# MACROS
foreach entry $fp_macros {
  lassign $entry master pattern x y orient
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [string map {/ .} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 903 "Macro $master $pattern matches [llength $found] instances."
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  set shift [track_shift $block $inst]
  if {$shift != 0} {
    lassign [$inst getLocation] left bottom
    $inst setPlacementStatus PLACED
    $inst setLocation $left [expr {$bottom + $shift}]
  }
  $inst setPlacementStatus FIRM
}

foreach inst $macros {
  if {![$inst isPlaced]} {
    utl::error FLW 904 "Macro [$inst getName] has no place in the floorplan."
  }
}

# TRANSIT BUS FENCES
proc transit_neighbour {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    if {$direction eq "load" && [$iterm isInputSignal]} {
      lappend found [$iterm getInst]
    }
    if {$direction eq "driver" && [$iterm isOutputSignal]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

proc is_flop {inst} {
  return [expr {[$inst findITerm CLK] != "NULL" && [$inst findITerm GCLK] == "NULL"}]
}

proc single_stage {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
    if {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Flops are found from the ports, through at most one buffer or inverter
set stage_flops(transit_in) {}
set stage_flops(transit_out) {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL"} {
    continue
  }
  if {[string match txp_in_* [$bterm getName]]} {
    foreach inst [transit_neighbour $net load] {
      if {[single_stage $inst]} {
        set inst [transit_neighbour [output_net $inst] load]
      }
      foreach flop $inst {
        if {[is_flop $flop]} {
          lappend stage_flops(transit_in) $flop
        }
      }
    }
  }
  if {[string match txp_out_* [$bterm getName]]} {
    foreach inst [transit_neighbour $net driver] {
      if {[single_stage $inst]} {
        set inst [transit_neighbour [input_net $inst] driver]
      }
      foreach flop $inst {
        if {[is_flop $flop]} {
          lappend stage_flops(transit_out) $flop
        }
      }
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
foreach fence $fp_fences {
  lassign $fence name left bottom right top
  set flops [lsort -unique $stage_flops($name)]
  if {[llength $flops] != 257} {
    utl::warn FLW 905 "Fence $name holds [llength $flops] flops, not 257."
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach flop $flops {
    $group addInst $flop
  }
  utl::info FLW 906 "Fence $name: [llength $flops] flops in {$left $bottom $right $top}."
}
