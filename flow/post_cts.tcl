source $::env(FLOW_DIR)/padding.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# Each memory gets a copy of the nearest leaf buffer of the register tree,
# driven from that buffer's own input, so it shares the registers' latency
# without loading their leaf net.
proc ungated_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^BUF} $master] && $pin eq "A"} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {$pin eq "CLK" && ![string match ICG* $master]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set leaves {}
foreach net [ungated_leaves [[$block findBTerm clk] getNet]] {
  set driver [net_driver $net]
  if {$driver != "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]} {
    lappend leaves [list $driver {*}[$driver getLocation]]
  }
}
set index 0
foreach name $::sram_clock_pins {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best NULL
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf driver leaf_x leaf_y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_memory_$index]
  set net [odb::dbNet_create $block clk_memory_$index]
  $net setSigType CLOCK
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  utl::info FLW 913 "Memory $name clocked by clkbuf_memory_$index on net clk_memory_$index, a copy of [$best getName] [format %.1f [expr {$best_distance / double($dbu)}]] um away."
  incr index
}
detailed_placement

# TIMING REPAIR AGAINST THE BUILT TREE
# The port budgets count from the registers' mean clock arrival, which the
# constraints can only find once the tree stands.
set ::clock_tree_built 1
set here [pwd]
cd $::env(PROJECT_DIR)
source $::env(FLOW_SDC)
cd $here
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
