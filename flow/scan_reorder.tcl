set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# CHAIN TRACING
# A link runs from a QN net (or scan_in) through any buffers and inverters
# that placement repair put in its way, to exactly one SI pin or scan_out.
proc trace_scan_link {net port} {
  set found {}
  set pending [list [list $net {}]]
  set seen [dict create $net 1]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net path
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        lappend found [list port $bterm $path]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDF* $master]} {
        lappend found [list flop $iterm $path]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output != "NULL" && ![dict exists $seen $output]} {
          dict set seen $output 1
          lappend pending [list $output [concat $path [list $inst]]]
        }
      }
    }
  }
  return $found
}

# Flops in shift order, each with the repeaters in front of its SI pin
proc trace_scan_chain {block chain} {
  set port "scan_out\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set paths {}
  set members [dict create]
  while {1} {
    if {$net == "NULL"} {
      utl::error FLW 925 "Scan chain $chain breaks after [llength $flops] flops at an unconnected pin."
    }
    set found [trace_scan_link $net $port]
    if {[llength $found] != 1} {
      utl::error FLW 926 "Scan chain $chain: [llength $found] links from net [$net getName] after [llength $flops] flops."
    }
    lassign [lindex $found 0] kind sink path
    if {$kind eq "port"} {
      return [list $flops $paths]
    }
    set inst [$sink getInst]
    if {[dict exists $members $inst]} {
      utl::error FLW 927 "Scan chain $chain loops back to [$inst getName]."
    }
    dict set members $inst 1
    lappend flops $inst
    lappend paths $path
    set net [[$inst findITerm QN] getNet]
  }
}

set chains {}
set owner [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_scan_chain $block $chain] flops paths
  foreach inst $flops {
    if {[dict exists $owner $inst]} {
      utl::error FLW 928 "Scan flop [$inst getName] is in chains [dict get $owner $inst] and $chain."
    }
    dict set owner $inst $chain
  }
  lappend chains [list $flops $paths]
}
set scan_flops 0
foreach inst [$block getInsts] {
  # Spare flops belong to no chain
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
    if {![dict exists $owner $inst]} {
      utl::error FLW 929 "Scan flop [$inst getName] is in no chain."
    }
  }
}

# ORDER MEASURES
proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc leaf_runs {flops} {
  set runs 0
  set previous ""
  foreach inst $flops {
    set leaf [leaf_net $inst]
    if {$leaf ne $previous} {
      incr runs
      set previous $leaf
    }
  }
  return $runs
}

proc chain_wire {start flops} {
  lassign $start x y
  set length 0
  foreach inst $flops {
    lassign [flop_centre $inst] next_x next_y
    incr length [expr {abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }
  return $length
}

# NEW ORDER
# Flops are grouped by leaf net. From scan_in the walk goes to the nearest
# group, takes its flops nearest first, and goes on from the last of them. A
# link into a group whose clock comes more than SCAN_REORDER_SKEW_TOLERANCE
# later than the group it leaves needs hold buffers, so for the choice each ps
# beyond that counts as SCAN_REORDER_SKEW_WEIGHT um of distance (slow-corner
# arrivals at placement). The chain's last flop closes its own group, which
# comes last, so the chain end does not move.
proc next_group {x y arrival groups} {
  set tolerance $::env(SCAN_REORDER_SKEW_TOLERANCE)
  set weight [expr {$::env(SCAN_REORDER_SKEW_WEIGHT) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set best 0
  set best_cost -1
  set index 0
  foreach group $groups {
    lassign $group key group_x group_y group_arrival
    set cost [expr {abs($group_x - $x) + abs($group_y - $y) + $weight * max(0.0, $group_arrival - $arrival - $tolerance)}]
    if {$best_cost < 0 || $cost < $best_cost} {
      set best $index
      set best_cost $cost
    }
    incr index
  }
  return $best
}

proc nearest {x y items} {
  set best 0
  set best_distance -1
  set index 0
  foreach item $items {
    lassign $item key item_x item_y
    set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc reorder_chain {start flops} {
  set last [lindex $flops end]
  set last_leaf [leaf_net $last]
  set groups [dict create]
  foreach inst $flops {
    if {$inst ne $last} {
      dict lappend groups [leaf_net $inst] [list $inst {*}[flop_centre $inst]]
    }
  }

  set centroids {}
  dict for {leaf members} $groups {
    if {$leaf eq $last_leaf} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set count [llength $members]
    lappend centroids [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
      [pin_arrival [lindex $members 0 0] CLK]]
  }

  set order {}
  lassign $start x y
  set arrival 1e9
  while {[llength $centroids] || $last_leaf ne ""} {
    if {[llength $centroids]} {
      set index [next_group $x $y $arrival $centroids]
      set leaf [lindex $centroids $index 0]
      set arrival [lindex $centroids $index 3]
      set centroids [lreplace $centroids $index $index]
    } else {
      set leaf $last_leaf
      set last_leaf ""
    }
    set pending {}
    if {[dict exists $groups $leaf]} {
      set pending [dict get $groups $leaf]
    }
    while {[llength $pending]} {
      set index [nearest $x $y $pending]
      lassign [lindex $pending $index] inst x y
      lappend order $inst
      set pending [lreplace $pending $index $index]
    }
  }
  lappend order $last
  return $order
}

# RE-STITCHING
# Every SI pin leaves its old link, and repeaters left driving nothing are
# removed back to the QN net. The first buffer behind scan_in stays as the
# port's buffer, and the link from the last flop to scan_out is not touched.
proc prune_link {net removable} {
  set removed {}
  while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return $removed
      }
      set driver [$iterm getInst]
    }
    if {$driver == "NULL" || $driver ni $removable || [$driver isDoNotTouch]} {
      return $removed
    }
    set input [[$driver findITerm A] getNet]
    lappend removed [[$driver getMaster] getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
  return $removed
}

proc scan_output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

set removed_total 0
set chained 0
set inverter_links 0
set inverting_links 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $chains $chain] flops paths
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set pin_box [[lindex [$in_port getBPins] 0] getBBox]
  set start [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set order [reorder_chain $start $flops]

  set head_net [$in_port getNet]
  set port_buffer [lindex $paths 0 0]
  set kept {}
  if {$port_buffer ne "" && [regexp {^(BUF|HB)} [[$port_buffer getMaster] getName]]} {
    set head_net [[$port_buffer findITerm Y] getNet]
    set kept $port_buffer
  }

  set removed 0
  foreach inst $flops path $paths {
    set inverters [llength [lsearch -all -regexp [lmap repeater $path {[$repeater getMaster] getName}] INV]]
    if {$inverters} {
      incr inverter_links
    }
    if {$inverters % 2} {
      incr inverting_links
    }
    set input [$inst findITerm SI]
    set net [$input getNet]
    $input disconnect
    incr removed [llength [prune_link $net [lsearch -all -inline -exact -not $path $kept]]]
  }
  incr removed_total $removed

  set net $head_net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [scan_output_net $block $inst]
  }

  # CHECKS
  lassign [trace_scan_chain $block $chain] traced
  if {$traced ne $order} {
    utl::error FLW 930 "Scan chain $chain traces to [llength $traced] flops after re-stitching, not the [llength $order] ordered."
  }
  if {[llength $order] != [llength $flops] || [lindex $order end] ne [lindex $flops end]} {
    utl::error FLW 931 "Scan chain $chain changed its length or its last flop."
  }
  incr chained [llength $traced]
  set leaves [llength [lsort -unique [lmap inst $order {leaf_net $inst}]]]
  utl::info FLW 932 [format "Scan chain %d: %d flops on %d leaf nets, %d runs of one leaf before and %d after,\
 %.0f um of links before and %.0f um after, %d repeaters taken out." $chain [llength $order] $leaves \
    [leaf_runs $flops] [leaf_runs $order] [expr {[chain_wire $start $flops] / double($dbu)}] \
    [expr {[chain_wire $start $order] / double($dbu)}] $removed]
}

if {$chained != $scan_flops} {
  utl::error FLW 933 "$chained flops in the scan chains after re-stitching, $scan_flops scan flops in the block."
}
utl::info FLW 934 "Scan chains re-ordered by leaf net: $chained flops, $removed_total repeaters taken out of the links, $inverter_links links through inverters ($inverting_links of them inverting)."
