source $::env(FLOW_DIR)/padding.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MEMORY CLOCK GATES
# Each memory's clock gate takes the input net of the nearest leaf buffer of
# the register tree and that buffer's place, so the memory shares the
# registers' latency without loading their leaf net.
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
foreach name $::memory_clock_gates {
  set gate [$block findInst $name]
  set gated_net [[$gate findITerm GCLK] getNet]
  $gated_net setSigType CLOCK
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      set memory [$iterm getInst]
      lassign [$iterm getAvgXY] found x y
    }
  }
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
  [$gate findITerm CLK] connect [[$best findITerm A] getNet]
  $gate setLocation {*}[$best getLocation]
  $gate setPlacementStatus PLACED
  utl::info FLW 913 "Memory [$memory getName] clocked by $name on the input net of [$best getName] [format %.1f [expr {$best_distance / double($dbu)}]] um away."
}
detailed_placement

# PORT BUFFERS
# The repair can rebuffer a port net down to a bare wire (seen on
# m_axis_bin_tready), and every switching port must keep a buffer. The buffers
# and inverters on signal port nets are held from here on, and a port left
# without a buffer gets one at its pin.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set added 0
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
    continue
  }
  # The scan enable's tree is built anew before global routing
  if {[$bterm getName] eq "scan_en"} {
    continue
  }
  set repeaters {}
  set buffered 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      lappend repeaters [$iterm getInst]
    }
    if {[regexp {^BUF} $master]} {
      set buffered 1
    }
  }
  if {$buffered} {
    foreach inst $repeaters {
      $inst setDoNotTouch 1
    }
    continue
  }
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$added]
  set inner [odb::dbNet_create $block port_net_$added]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  foreach inst [list $buffer {*}$repeaters] {
    $inst setDoNotTouch 1
  }
  utl::info FLW 914 "Port [$bterm getName] given buffer port_buffer_$added."
  incr added
}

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
