source $::env(FLOW_DIR)/padding.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK GATE GROUPS
# The tree builder puts one buffer behind every clock gate, even where the
# gate's registers are a handful next to it. That buffer then abuts the gate,
# and the net between them has no trunk to route on M5 and M6. Such a gate
# drives its registers itself, so its output is a leaf net. The gate is then
# sized so that its registers keep the arrival that the tree builder balanced
# them to.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_arrival {inst pin} {
  set name [string map {\[ \\[ \] \\]} "[$inst getName]/$pin"]
  set arrival [get_property [get_pins $name] arrival_max_rise]
  return [expr {$arrival eq "" ? 1e9 : $arrival}]
}

proc pin_slew {inst pin} {
  set name [string map {\[ \\[ \] \\]} "[$inst getName]/$pin"]
  set slew 0.0
  foreach edge {rise fall} {
    set value [get_property [get_pins $name] slew_max_$edge]
    if {$value ne ""} {
      set slew [expr {max($slew, $value)}]
    }
  }
  return $slew
}

proc worst_slew {iterms} {
  set worst 0.0
  foreach iterm $iterms {
    set worst [expr {max($worst, [pin_slew [$iterm getInst] [[$iterm getMTerm] getName]])}]
  }
  return $worst
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [pin_arrival [$iterm getInst] [[$iterm getMTerm] getName]]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set gate_fanout $::env(CLOCK_GATE_LEAF_FANOUT)
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set groups {}
foreach inst $gates {
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated == "NULL"} {
    continue
  }
  set loads [net_loads $gated]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
    continue
  }
  set leaf [[$buffer findITerm Y] getNet]
  set sinks [net_loads $leaf]
  if {[llength $sinks] > $gate_fanout || [llength [$leaf getBTerms]]} {
    continue
  }
  set registers 1
  foreach iterm $sinks {
    if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set registers 0
    }
  }
  if {$registers} {
    lappend groups [list $inst $buffer $leaf $sinks [mean_arrival $sinks]]
  }
}
foreach group $groups {
  lassign $group inst buffer leaf sinks
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $gated
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $leaf
}
estimate_parasitics -placement

set gate_sizes {}
foreach size {1 2 3 4 5} {
  lappend gate_sizes [[ord::get_db] findMaster ICGx${size}_ASAP7_75t_L]
}
# A size whose slow-corner slew at the registers exceeds CLOCK_GATE_MAX_SLEW
# (on placement parasitics) is left out; where every size does, the gate
# takes the one with the least slew.
set sized [dict create]
set worst_shift 0.0
set worst_slew 0.0
foreach group $groups {
  lassign $group inst buffer leaf sinks balanced
  set best [$inst getMaster]
  set best_error 1e9
  set best_slew 1e9
  foreach master $gate_sizes {
    $inst swapMaster $master
    set slew [worst_slew $sinks]
    set error [expr {abs([mean_arrival $sinks] - $balanced)}]
    set fits [expr {$slew <= $::env(CLOCK_GATE_MAX_SLEW)}]
    set best_fits [expr {$best_slew <= $::env(CLOCK_GATE_MAX_SLEW)}]
    if {($fits && (!$best_fits || $error < $best_error)) || (!$fits && !$best_fits && $slew < $best_slew)} {
      set best $master
      set best_error $error
      set best_slew $slew
    }
  }
  $inst swapMaster $best
  dict incr sized [$best getName]
  set worst_shift [expr {max($worst_shift, $best_error)}]
  set worst_slew [expr {max($worst_slew, $best_slew)}]
}
utl::info FLW 924 [format "%d clock gates drive their registers directly, without a buffer of their own; sized %s,\
 the mean arrival of each group within %.1f ps of the balanced tree's, slew at most %.1f ps." \
  [llength $groups] $sized $worst_shift $worst_slew]

# MEMORY CLOCKS
# The memories' inputs have a flat 50 ps hold, so each memory is clocked
# ahead of the registers that write it: its slow-corner target is
# MEMORY_CLOCK_LEAD before the earliest of its own write registers. The skew
# over every register and memory clock pin bounds how early that can be, so
# no target lies more than MEMORY_CLOCK_SKEW_BUDGET before the block's latest
# register, and the memory's read paths bound how late, so a target keeps
# MEMORY_CLOCK_READ_MARGIN of their setup slack. The gate first takes the
# input net of the nearest leaf buffer, which gives its own delay, then the
# tree net that best fits the target, and then delay buffers make up the rest.
proc tree_nets {net} {
  set found {}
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
    lappend found [list $net $registers]
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc clock_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  return [expr {$arrival eq "" ? 1e9 : $arrival}]
}

set taps {}
set leaves {}
foreach entry [tree_nets [[$block findBTerm clk] getNet]] {
  lassign $entry net registers
  set driver [net_driver $net]
  if {$driver == "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]] || [$net isDoNotTouch]} {
    continue
  }
  lappend taps [list $net $driver {*}[$driver getLocation]]
  if {$registers} {
    lappend leaves [list [[$driver findITerm A] getNet] {*}[$driver getLocation]]
  }
}

proc nearest {entries x y} {
  set best NULL
  set best_distance 1e12
  foreach entry $entries {
    lassign $entry net entry_x entry_y
    set distance [expr {abs($x - $entry_x) + abs($y - $entry_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set memories {}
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
  [$gate findITerm CLK] connect [nearest $leaves $x $y]
  $gate setLocation [expr {round($x)}] [expr {round($y)}]
  $gate setPlacementStatus PLACED
  lappend memories [list $gate $memory $x $y]
}
detailed_placement
estimate_parasitics -placement

set earliest 1e9
set latest -1e9
foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
  if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set arrival [clock_arrival [get_full_name $pin]]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
}

# Each memory's target from its write registers and its read paths
proc write_registers {memory} {
  set inputs [get_pins -of_objects [get_cells [$memory getName]] -filter "direction == input"]
  set inputs [lsearch -all -inline -not -glob [lmap pin $inputs {get_full_name $pin}] */clk]
  set registers {}
  foreach start [get_fanin -to [get_pins $inputs] -startpoints_only -flat] {
    if {[get_property $start is_port]} {
      continue
    }
    set cell [get_cells -of_objects $start]
    if {[get_property $cell is_sequential] && ![string match fakeram* [get_property $cell ref_name]]} {
      lappend registers [get_full_name $start]
    }
  }
  return [lsort -unique $registers]
}

set floor [expr {$latest - $::env(MEMORY_CLOCK_SKEW_BUDGET)}]
set targets [dict create]
foreach entry $memories {
  lassign $entry gate memory
  set memory_name [$memory getName]
  set writers [write_registers $memory]
  if {[llength $writers] == 0} {
    utl::error FLW 936 "Memory $memory_name has no write register."
  }
  set writer_arrivals [lmap pin $writers {clock_arrival $pin}]
  set first_writer [tcl::mathfunc::min {*}$writer_arrivals]
  set read_slack [get_property [lindex [find_timing_paths -from [get_cells $memory_name] -path_delay max] 0] slack]
  set ceiling [expr {[clock_arrival $memory_name/clk] + $read_slack - $::env(MEMORY_CLOCK_READ_MARGIN)}]
  set target [expr {min(max($first_writer - $::env(MEMORY_CLOCK_LEAD), $floor), $ceiling)}]
  dict set targets $memory_name [list $target $first_writer [llength $writers] $read_slack]
}
set reach [expr {$::env(MEMORY_CLOCK_REACH) * $dbu}]

# A tap's arrival gives the memory's only with the gate's own delay and the
# wire from the tap to the gate, which the tap's load then also slows. So the
# taps within reach are ranked by their arrival plus the gate's delay on the
# nearest leaf. The wire from a tap to the gate can add tens of ps that this
# leaves out, so the taps are hooked up and timed in that order, at most
# MEMORY_CLOCK_TRIALS of them and until one comes within
# MEMORY_CLOCK_TOLERANCE of the target; the memory keeps the nearest. A
# memory's gate also loads the tap of the next, so the memories are gone over
# MEMORY_CLOCK_PASSES times.
# The taps' arrivals lie tens of ps apart, so the taps are judged for an
# arrival up to one delay buffer ahead of the target, and buffers then make up
# the rest. An arrival behind that window counts three times, since buffers
# can't take it back.
proc arrival_error {arrival target} {
  set early [expr {$target - $::env(MEMORY_CLOCK_STEP)}]
  if {$arrival < $early} {
    return [expr {$early - $arrival}]
  }
  if {$arrival > $target} {
    return [expr {3.0 * ($arrival - $target)}]
  }
  return 0.0
}

for {set pass 0} {$pass < $::env(MEMORY_CLOCK_PASSES)} {incr pass} {
  foreach entry $memories {
    lassign $entry gate memory x y
    set target [lindex [dict get $targets [$memory getName]] 0]
    set gate_delay [expr {[clock_arrival [$memory getName]/clk] - [clock_arrival [$gate getName]/CLK]}]
    set ranked {}
    foreach tap $taps {
      lassign $tap net driver tap_x tap_y
      if {abs($x - $tap_x) + abs($y - $tap_y) <= $reach} {
        lappend ranked [list $net [arrival_error [expr {[clock_arrival [$driver getName]/Y] + $gate_delay}] $target]]
      }
    }
    set best [[$gate findITerm CLK] getNet]
    set best_error [arrival_error [clock_arrival [$memory getName]/clk] $target]
    foreach candidate [lrange [lsort -real -index 1 $ranked] 0 [expr {$::env(MEMORY_CLOCK_TRIALS) - 1}]] {
      if {$best_error <= $::env(MEMORY_CLOCK_TOLERANCE)} {
        break
      }
      set net [lindex $candidate 0]
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $net
      estimate_parasitics -placement
      set error [arrival_error [clock_arrival [$memory getName]/clk] $target]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $best
    estimate_parasitics -placement
  }
}
# Delay buffers in front of a memory's gate bring its arrival up to the
# target. They stand MEMORY_CLOCK_SPACING um apart on the way from the gate to
# its tap, so that each net between them is long enough for a trunk on M5 and
# M6, and the last one's size is chosen for the arrival nearest the target.
set delay_sizes {}
foreach name {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL} {
  lappend delay_sizes [[ord::get_db] findMaster $name]
}
set spacing [expr {$::env(MEMORY_CLOCK_SPACING) * $dbu}]
set core [$block getCoreArea]
set delay_count 0
foreach entry $memories {
  lassign $entry gate memory
  set memory_name [$memory getName]
  set target [lindex [dict get $targets $memory_name] 0]
  set clock_pin [$gate findITerm CLK]
  lassign [$gate getLocation] gate_x gate_y
  lassign [[net_driver [$clock_pin getNet]] getLocation] tap_x tap_y
  set distance [expr {max(1, abs($tap_x - $gate_x) + abs($tap_y - $gate_y))}]
  set count 0
  while {$target - [clock_arrival $memory_name/clk] > $::env(MEMORY_CLOCK_TOLERANCE) && $count < 8} {
    incr count
    set buffer [odb::dbInst_create $block [lindex $delay_sizes 2] clkbuf_memory_$delay_count]
    set net [odb::dbNet_create $block clknet_memory_$delay_count]
    incr delay_count
    $net setSigType CLOCK
    set step [expr {$count * $spacing}]
    set x [expr {round($gate_x + ($tap_x - $gate_x) * double($step) / $distance)}]
    set y [expr {round($gate_y + ($tap_y - $gate_y) * double($step) / $distance)}]
    $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]
    $buffer setPlacementStatus PLACED
    set input [$clock_pin getNet]
    $clock_pin disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    set clock_pin [$buffer findITerm A]
    estimate_parasitics -placement
    set best_master [$buffer getMaster]
    set best_error 1e9
    foreach master $delay_sizes {
      $buffer swapMaster $master
      set error [expr {abs([clock_arrival $memory_name/clk] - $target)}]
      if {$error < $best_error} {
        set best_master $master
        set best_error $error
      }
    }
    $buffer swapMaster $best_master
  }
}
detailed_placement
estimate_parasitics -placement

foreach entry $memories {
  lassign $entry gate memory
  set memory_name [$memory getName]
  lassign [dict get $targets $memory_name] target first_writer writers read_slack
  set arrival [clock_arrival $memory_name/clk]
  utl::info FLW 913 [format "Memory %s clocked at %.1f ps for a target of %.1f, %.1f ps before the first of its %d write registers\
 (read slack %.1f ps before), by %s on net %s." $memory_name $arrival $target [expr {$first_writer - $arrival}] $writers \
    $read_slack [$gate getName] [[[$gate findITerm CLK] getNet] getName]]
}
utl::info FLW 937 [format "Registers clocked from %.1f to %.1f ps; memory targets no earlier than %.1f ps." $earliest $latest $floor]

# SCAN CHAINS
# The chains are re-ordered by the leaf nets that the tree has now built.
source $::env(FLOW_DIR)/scan_reorder.tcl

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
repair_timing_helper -setup
unset_dont_use $::env(HOLD_REPAIR_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_REPAIR_CELLS)
detailed_placement
check_placement -verbose

# LATE LEAVES
# After the repair and the legalizer, whose moves draw registers away from
# their leaves
source $::env(FLOW_DIR)/late_leaves.tcl
trim_late_leaves "Late leaves"
