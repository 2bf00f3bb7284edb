source $::env(FLOW_DIR)/padding.tcl
source $::env(PROJECT_DIR)/tools/layout.tcl

# LAYER ADJUSTMENT
# M6 and M7 carry no cell pins, and their reserved quarter is already taken
# out by the obstructions, so they keep nothing back in place of the flow's
# stock derating. Over the banks a gcell edge has five or six free M6 tracks, so any
# derating there takes a whole track: at 10% and 5% the same edges stayed
# one track over, and detailed routing fills them without a violation.
set_global_routing_layer_adjustment M6-M7 0.0

# The last edges over capacity lie at the mouths of the towers' channels,
# where the read selections, the hold buffers at the bank pins and the buses
# through the gaps meet on M2 to M4, and each of them has free tracks. With
# the flow's stock 25% held back on M2 to M5, global routing ended 4 edges
# over, with 15% one edge, and with 10% none, while detailed routing ends
# clean in each case.
set_global_routing_layer_adjustment M2-M5 0.10

# SCAN ENABLE TREE
# scan_en is held constant in both modes, so the repairs see no slew on it
# and buffer it for fanout alone. Its tree is built here instead, from the
# final placement, for the slow corner's slew limit. A tree built at scan
# stitching falls apart in the main placement, which starts again from the
# core centre. The tree is dont_touch from here on.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::scan_enable_tree [dict create \
  leaf [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] \
  branch [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] \
  leaf_fanout 48 leaf_span [expr {50 * $dbu}] \
  branch_fanout 12 branch_span [expr {120 * $dbu}]]
set repeater_distance [expr {80 * $dbu}]

proc span {sinks} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc centre {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    incr x [lindex $sink 0]
    incr y [lindex $sink 1]
  }
  set count [llength $sinks]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Parts of near equal count, each cut across the longer side
proc split_sinks {sinks parts} {
  if {$parts < 2} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set low_parts [expr {$parts / 2}]
  set cut [expr {round([llength $sinks] * double($low_parts) / $parts)}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $low_parts] \
    [split_sinks [lrange $sorted $cut end] [expr {$parts - $low_parts}]]]
}

# A buffer at (x, y) that drives the loads, returned as a sink of the level above
proc scan_enable_buffer {master x y loads} {
  set block [ord::get_db_block]
  set index [llength $::scan_enable_buffers]
  set inst [odb::dbInst_create $block $master scan_enable_buffer_$index]
  set net [odb::dbNet_create $block scan_enable_$index]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm Y] connect $net
  set groups {}
  foreach load $loads {
    [lindex $load 2] connect $net
    lappend groups [[[lindex $load 2] getInst] getGroup]
  }

  # A buffer whose loads all lie in one fence joins it
  set groups [lsort -unique $groups]
  if {[llength $groups] == 1 && $groups != "NULL"} {
    $groups addInst $inst
  }
  lappend ::scan_enable_buffers $inst
  return [list $x $y [$inst findITerm A]]
}

proc scan_enable_subtree {sinks} {
  dict with ::scan_enable_tree {}
  set count [llength $sinks]
  set extent [span $sinks]
  if {$count <= $leaf_fanout && $extent <= $leaf_span} {
    return [scan_enable_buffer $leaf {*}[centre $sinks] $sinks]
  }

  # Wide groups are halved, and the others cut into whole subtrees
  if {$extent > $branch_span} {
    set parts 2
  } else {
    set leaves [expr {($count + $leaf_fanout - 1) / $leaf_fanout}]
    set subtree 1
    while {$subtree * $branch_fanout < $leaves} {
      set subtree [expr {$subtree * $branch_fanout}]
    }
    set parts [expr {max(2, ($leaves + $subtree - 1) / $subtree)}]
  }
  set children [lmap part [split_sinks $sinks $parts] {scan_enable_subtree $part}]
  return [scan_enable_buffer $branch {*}[centre $children] $children]
}

# The repairs' fanout buffers go, and their loads are hung on the new tree
set scan_enable [[$block findBTerm scan_en] getNet]
set old_buffers {}
set sinks {}
set pending [list $scan_enable]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list [expr {round($x)}] [expr {round($y)}] $iterm]
    }
  }
}
foreach sink $sinks {
  [lindex $sink 2] disconnect
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

set ::scan_enable_buffers {}
set top [scan_enable_subtree $sinks]

# Repeaters from the port to the top of the tree
set box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
lassign $top top_x top_y
set distance [expr {abs($top_x - $port_x) + abs($top_y - $port_y)}]
set repeaters [expr {max(1, int(ceil(double($distance) / $repeater_distance)))}]
for {set step [expr {$repeaters - 1}]} {$step >= 0} {incr step -1} {
  set x [expr {$port_x + ($top_x - $port_x) * $step / $repeaters}]
  set y [expr {$port_y + ($top_y - $port_y) * $step / $repeaters}]
  set top [scan_enable_buffer [dict get $::scan_enable_tree branch] $x $y [list $top]]
}
[lindex $top 2] connect $scan_enable

# The new buffers take free sites, and every placed cell stays where it is
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
foreach inst $::scan_enable_buffers {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $::scan_enable_buffers {
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}
$scan_enable setDoNotTouch 1

# Worst pin of the tree. The estimate leaves out nets held by case analysis.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set worst 0
set worst_pin ""
foreach net [concat scan_en [lmap inst $::scan_enable_buffers {[[$inst findITerm Y] getNet] getName}]] {
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
set_case_analysis 0 [get_ports scan_en]
utl::info FLW 916 "Scan enable tree: [llength $old_buffers] fanout buffers replaced by [llength $::scan_enable_buffers] for [llength $sinks] pins, worst slew [format %.1f $worst] ps at $worst_pin (slow corner, placement estimate)."

# CLOCK NETS ABOVE THE LEAVES
# The clock network is walked from the clock ports through the tree's
# buffers and inverters and through the clock gates. A leaf net feeds only
# register and memory clock pins. Every other net of the network keeps to
# the trunk layers.
proc clock_load_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {$pin eq "clk" ? "register" : "other"}]
  }
  set name [$master getName]
  if {[string match ICG* $name]} {
    return [expr {$pin eq "CLK" ? "gate" : "other"}]
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $name] && $pin eq "A"} {
    return "buffer"
  }
  if {$pin eq "CLK"} {
    return "register"
  }
  return "other"
}

set pending {}
foreach port {clk pclk} {
  lappend pending [[$block findBTerm $port] getNet]
}
set trunks {}
set leaves 0
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set kind [clock_load_kind $iterm]
    if {$kind ne "register"} {
      set leaf 0
    }
    set inst [$iterm getInst]
    if {$kind eq "buffer"} {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {$kind eq "gate"} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated != "NULL"} {
        lappend pending $gated
      }
    }
  }
  if {$leaf} {
    incr leaves
  } else {
    lappend trunks [$net getName]
  }
}
if {[llength $trunks]} {
  keep_net_layers [join $yield_clock_trunk_layers -] [get_nets $trunks]
}
utl::info FLW 910 "[llength $trunks] clock nets above the leaves kept on [join $yield_clock_trunk_layers -], $leaves leaf nets free."

# HOLD REPAIR CELLS
# The stage's timing repair runs in two calls, setup first with the hold
# buffers barred and then hold with them free, so that no setup repair takes
# a delay cell for a repeater.
if {[info commands stock_repair_timing_helper] eq ""} {
  rename repair_timing_helper stock_repair_timing_helper
}
proc repair_timing_helper {args} {
  stock_repair_timing_helper -setup {*}$args
  unset_dont_use $::env(HOLD_REPAIR_CELLS)
  stock_repair_timing_helper -hold {*}$args
  set_dont_use $::env(HOLD_REPAIR_CELLS)
}
