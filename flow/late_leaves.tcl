# LATE LEAVES
# The tree builder leaves a tail of registers behind leaves that hang one or
# two levels deeper than the rest, and that tail sets the insertion delay.
# For each register clocked after CLOCK_LATE_TARGET (slow corner, placement
# parasitics) the cell that can move is the first one above it that takes its
# clock from the ungated tree: a tree buffer, or the clock gate in front of a
# gated subtree, never a buffer behind a gate. That cell takes its clock from
# an earlier tree net within CLOCK_LATE_REACH, the one whose predicted arrival
# lies nearest below the target less CLOCK_LATE_MARGIN, and no more than
# CLOCK_LATE_WINDOW below it, so that no register lands ahead of the rest and
# widens the skew from below.
proc ungated_nets {} {
  set block [ord::get_db_block]
  set found [dict create]
  set pending [list [[$block findBTerm clk] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    dict set found $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc movable_cell {pin_net ungated} {
  set net $pin_net
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {[dict exists $ungated [[$driver findITerm CLK] getNet]]} {
        return [list $driver CLK]
      }
      return NULL
    }
    if {![regexp {^BUF} $master]} {
      return NULL
    }
    set input [[$driver findITerm A] getNet]
    if {[dict exists $ungated $input]} {
      return [list $driver A]
    }
    set net $input
  }
  return NULL
}

proc downstream_nets {inst} {
  set found [dict create]
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    dict set found $net 1
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[regexp {^BUF} [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        lappend pending [[$load findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc late_units {target} {
  set ungated [ungated_nets]
  set units [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set arrival [pin_arrival $inst CLK]
    if {$arrival <= $target || $arrival > 1e6} {
      continue
    }
    set unit [movable_cell [[$inst findITerm CLK] getNet] $ungated]
    if {$unit eq "NULL"} {
      continue
    }
    set key [[lindex $unit 0] getName]
    if {![dict exists $units $key] || [lindex [dict get $units $key] 2] < $arrival} {
      dict set units $key [list {*}$unit $arrival]
    }
  }
  return $units
}

# A tree buffer left without loads goes, and so does its own driver once
# that has none either
proc remove_unloaded {net} {
  while {$net != "NULL" && [llength [net_loads $net]] == 0} {
    set driver [net_driver $net]
    if {$driver == "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
      return 0
    }
    set input [[$driver findITerm A] getNet]
    dict set ::late_leaves_gone $net 1
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::late_leaves_removed
    set net $input
  }
}

proc unit_latest {inst} {
  set latest 0.0
  set pending [list [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^BUF} [[$load getMaster] getName]]} {
        lappend pending [[$load findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] in {CLK clk}} {
        set latest [expr {max($latest, [pin_arrival $load [[$iterm getMTerm] getName]])}]
      }
    }
  }
  return $latest
}

proc latest_register {} {
  set latest 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      set arrival [pin_arrival $inst CLK]
      if {$arrival < 1e6} {
        set latest [expr {max($latest, $arrival)}]
      }
    }
  }
  return $latest
}

# Latest register behind a tree net, through tree buffers and clock gates
proc subtree_latest {net} {
  set latest 0.0
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^BUF} $master] && $pin eq "A"} {
        lappend pending [[$load findITerm Y] getNet]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        lappend pending [[$load findITerm GCLK] getNet]
      } elseif {$pin in {CLK clk}} {
        set latest [expr {max($latest, [pin_arrival $load $pin])}]
      }
    }
  }
  return $latest
}

proc trim_late_leaves {label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set target $::env(CLOCK_LATE_TARGET)
  set aim [expr {$target - $::env(CLOCK_LATE_MARGIN)}]
  set reach [expr {$::env(CLOCK_LATE_REACH) * $dbu}]
  set per_um $::env(CLOCK_LATE_WIRE_PS)
  set ::late_leaves_removed 0
  set ::late_leaves_gone [dict create]
  estimate_parasitics -placement
  set first_latest [latest_register]
  set added [dict create]
  set moved 0
  set tried 0
  set late 0
  for {set pass 0} {$pass < $::env(CLOCK_LATE_PASSES)} {incr pass} {
    set units [late_units $target]
    set late [expr {max($late, [dict size $units])}]

    # Tree nets with their arrival and place
    set taps {}
    foreach net [dict keys [ungated_nets]] {
      set driver [net_driver $net]
      if {$driver == "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]] || [$net isDoNotTouch]
          || [string match clkbuf_memory_* [$driver getName]]} {
        continue
      }
      lappend taps [list $net [pin_arrival $driver Y] {*}[$driver getLocation]]
    }

    # Worst first, one move at a time. A tree net takes at most
    # CLOCK_LATE_TAP_LOADS new loads, and the memories' delay chains take none.
    # A move stays only if its registers come at least 2 ps earlier and no
    # register behind the tree net it joins ends up later than the next cell in
    # line, so that the latest register of the block never moves later.
    set ordered [lsort -stride 2 -index {1 2} -real -decreasing $units]
    set position 0
    foreach {name unit} $ordered {
      incr position 2
      set next [lindex $ordered [expr {$position + 1}] 2]
      set bound [expr {$next eq "" ? $target : max($target, $next)}]
      lassign $unit inst pin latest
      set iterm [$inst findITerm $pin]
      set old_net [$iterm getNet]
      set through [expr {[unit_latest $inst] - [pin_arrival $inst $pin]}]
      set latest [unit_latest $inst]
      if {$latest <= $target} {
        continue
      }
      set own [expr {$pin eq "A" ? [downstream_nets $inst] : [dict create]}]
      lassign [$inst getLocation] x y
      set ranked {}
      foreach tap $taps {
        lassign $tap net arrival tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$net eq $old_net || $distance > $reach || [dict exists $own $net] || [dict exists $::late_leaves_gone $net]
            || ([dict exists $added $net] && [dict get $added $net] >= $::env(CLOCK_LATE_TAP_LOADS))} {
          continue
        }
        set predicted [expr {$arrival + $through + $per_um * $distance / $dbu}]
        if {$predicted > $aim || $predicted < $aim - $::env(CLOCK_LATE_WINDOW)} {
          continue
        }
        lappend ranked [list $net [expr {$aim - $predicted}]]
      }
      foreach candidate [lrange [lsort -real -index 1 $ranked] 0 [expr {$::env(CLOCK_LATE_TRIALS) - 1}]] {
        set net [lindex $candidate 0]
        set before [subtree_latest $net]
        $iterm disconnect
        $iterm connect $net
        estimate_parasitics -placement
        incr tried
        set after [unit_latest $inst]
        if {$after <= $latest - 2.0 && [subtree_latest $net] <= max($bound, $before)} {
          dict incr added $net
          incr moved
          remove_unloaded $old_net
          break
        }
        $iterm disconnect
        $iterm connect $old_net
      }
    }
  }
  estimate_parasitics -placement
  utl::info FLW 973 [format "%s: %d cells behind registers later than %.0f ps, %d moved to earlier tree nets in %d trials,\
 latest register from %.1f to %.1f ps, %d tree buffers left without loads removed." \
    $label $late $target $moved $tried $first_latest [latest_register] $::late_leaves_removed]
}
