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


# BANK INPUT REGISTERS
# Each outer tower's bank registers (address, enable, write data) and the
# gates that feed only them are fenced in a strip down the middle of the
# tower's channel. Left free, the placer moves them next to the transform
# engine in tower 1's channel, and every bank's own copy of the write bus then
# crosses the towers on M6 in place of the one shared bus. The channel's edges
# stay free for the hold buffers at the memory pins and the read selection.
# With the memories clocked ahead of their registers those buffers are about
# one a pin, so the edges keep 2.5 um each and the strip is 10 um wide.
proc pin_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

proc only_feeds {inst members} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[llength [[$iterm getNet] getBTerms]]} {
      return 0
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
        return 0
      }
    }
  }
  return 1
}

set strip_margin [expr {round(2.5 * $dbu)}]
set cone_depth 4
foreach tower {0 2} {
  set members [dict create]
  set low ""
  set high ""
  foreach inst $macros {
    if {![string match "*bank_g${tower}_b*" [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
        continue
      }
      set driver [pin_driver $iterm]
      if {$driver eq ""} {
        continue
      }
      dict set members [$driver getName] $driver
      if {![[$driver getMaster] isSequential]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            set source [pin_driver $input]
            if {$source ne "" && [[$source getMaster] isSequential]} {
              dict set members [$source getName] $source
            }
          }
        }
      }
    }
  }
  # Gates whose outputs reach only fenced cells, a few levels back from the registers
  set frontier [dict values $members]
  for {set level 0} {$level < $cone_depth} {incr level} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set source [pin_driver $iterm]
        if {$source eq "" || [dict exists $members [$source getName]] || [[$source getMaster] isSequential]} {
          continue
        }
        if {[[$source getMaster] isBlock] || [only_feeds $source $members] == 0} {
          continue
        }
        dict set members [$source getName] $source
        lappend next $source
      }
    }
    set frontier $next
  }
  # The channel lies between the tower's two bank columns
  set columns {}
  foreach inst $macros {
    if {[string match "*bank_g${tower}_b*" [$inst getName]]} {
      lappend columns [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
  }
  set columns [lsort -integer -unique $columns]
  set channel_left [lindex $columns 1]
  set channel_right [lindex $columns 2]
  set core [$block getCoreArea]
  set region [odb::dbRegion_create $block bank_registers$tower]
  odb::dbBox_create $region [expr {$channel_left + $strip_margin}] [$core yMin] \
    [expr {$channel_right - $strip_margin}] [$core yMax]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region bank_registers$tower]
  foreach inst [dict values $members] {
    $group addInst $inst
  }
  utl::info FLW 912 "Tower $tower: [dict size $members] bank register cells fenced in x \
    [expr {($channel_left + $strip_margin) / double($dbu)}] to [expr {($channel_right - $strip_margin) / double($dbu)}] um."
}
