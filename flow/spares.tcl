source $::env(FLOW_DIR)/generated/yield_rules.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# GEOMETRY FOR THE PLAN
# Cluster sites stay clear of macros, placement blockages (the bank gaps) and
# the transit fences. Every movable cell of the global placement, and every
# point of the core outside the macros, is a place that a cluster must reach.
set geometry_file $::env(RESULTS_DIR)/spare_geometry.txt
set geometry [open $geometry_file w]
set core [$block getCoreArea]
puts $geometry [format "core %.3f %.3f %.3f %.3f" [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set obstacles {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    puts $geometry [format "macro %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  } elseif {[$inst isFixed]} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    puts $geometry [format "cell %.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
# Port buffers stand at their pins, so every signal pin is a logic site too
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set pin_x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set pin_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    puts $geometry [format "cell %.3f %.3f" [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  }
}
set forbidden {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend forbidden [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend forbidden [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach box $forbidden {
  puts $geometry [format "blocked %.3f %.3f %.3f %.3f" {*}[lmap value $box {expr {$value / double($dbu)}}]]
}
close $geometry

set plan_file $::env(RESULTS_DIR)/spare_plan.tcl
exec python3 $::env(PROJECT_DIR)/scripts/spare_plan.py --geometry $geometry_file \
  --netlist $::env(RESULTS_DIR)/1_2_yosys.v --plan $::env(RESULTS_DIR)/floorplan_plan.tcl \
  --radius $::env(SPARE_REACH) --barred {*}$::env(DONT_USE_CELLS) --out $plan_file >@ stdout 2>@ stderr
source $plan_file

# ROWS BY HEIGHT
# Rows cut by the macro halos share a height, so a height keeps a list of
# spans, and a list of the intervals that fixed cells, blockages and fences
# take from it.
# The flow sources this hook inside a procedure, and the procedures below
# share these with it
global row_spans row_orient heights taken row_height
set row_spans [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}
set heights [lsort -integer [dict keys $row_spans]]
set taken [dict create]

proc take {box} {
  global heights row_height taken
  lassign $box x1 y1 x2 y2
  set first [expr {max(0, ($y1 - [lindex $heights 0]) / $row_height - 1)}]
  foreach y [lrange $heights $first [expr {$first + ($y2 - $y1) / $row_height + 2}]] {
    if {$y < $y2 && $y + $row_height > $y1} {
      dict lappend taken $y [list $x1 $x2]
    }
  }
}

foreach box [concat $obstacles $forbidden] {
  take $box
}

proc span_free {y left right} {
  global row_spans taken
  if {![dict exists $row_spans $y]} {
    return 0
  }
  set inside 0
  foreach span [dict get $row_spans $y] {
    if {$left >= [lindex $span 0] && $right <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $taken $y]} {
    foreach interval [dict get $taken $y] {
      if {$left < [lindex $interval 1] && $right > [lindex $interval 0]} {
        return 0
      }
    }
  }
  return 1
}

# CLUSTER LAYOUT
# Offsets in sites along each row. A padded cell keeps one free site on each
# side. Two padded neighbours get two, because the legalizer's check does not
# let their padding overlap.
set masters [dict create]
foreach entry $spare_cells {
  dict set masters [lindex $entry 0] [$db findMaster [lindex $entry 1]]
}
set layouts {}
foreach row $spare_rows {
  set offset 0
  set previous_padded 0
  set layout {}
  foreach function $row {
    set master [dict get $masters $function]
    set padded [expr {[lsearch -exact $yield_padded_masters [$master getName]] >= 0}]
    incr offset [expr {($padded + $previous_padded) * $site_width}]
    lappend layout [list $function $offset]
    incr offset [$master getWidth]
    set previous_padded $padded
  }
  lappend layouts [list $layout $offset]
}
set cluster_width [tcl::mathfunc::max {*}[lmap entry $layouts {lindex $entry 1}]]

# PLACEMENT
# Each cluster takes the free span of two rows that lies nearest its site,
# within 6 um.
set offsets {}
set limit [expr {6 * $dbu}]
for {set row 0} {$row * $row_height <= $limit} {incr row} {
  for {set step 0} {$row * $row_height + $step * $site_width <= $limit} {incr step} {
    foreach row_sign [expr {$row ? {1 -1} : {1}}] {
      foreach step_sign [expr {$step ? {1 -1} : {1}}] {
        lappend offsets [list [expr {$row_sign * $row}] [expr {$step_sign * $step}] \
          [expr {$row * $row_height + $step * $site_width}]]
      }
    }
  }
}
set offsets [lsort -integer -index 2 $offsets]
set record [open $::env(RESULTS_DIR)/spares_inserted.txt w]
set count 0
set worst_shift 0
foreach cluster $spare_clusters {
  lassign $cluster name region x y
  set target_x [expr {round(($x * $dbu - $cluster_width / 2.0) / $site_width) * $site_width}]
  set target_y [expr {[lindex $heights 0] + round(($y * $dbu - $row_height - [lindex $heights 0]) / double($row_height)) * $row_height}]
  set found {}
  foreach offset $offsets {
    lassign $offset row step shift
    set lower [expr {$target_y + $row * $row_height}]
    set upper [expr {$lower + $row_height}]
    set left [expr {$target_x + $step * $site_width}]
    if {[span_free $lower $left [expr {$left + $cluster_width}]] && [span_free $upper $left [expr {$left + $cluster_width}]]} {
      set found [list $left $lower $upper]
      set worst_shift [expr {max($worst_shift, $shift)}]
      break
    }
  }
  if {$found eq ""} {
    utl::error FLW 971 "Spare cluster $name finds no free span within 6 um of ($x, $y)."
  }
  lassign $found left lower upper

  set low_net [odb::dbNet_create $block spare_${name}_low]
  $low_net setSigType SIGNAL
  set cells {}
  foreach layout $layouts y [list $lower $upper] {
    foreach entry [lindex $layout 0] {
      lassign $entry function offset
      set master [dict get $masters $function]
      set inst [odb::dbInst_create $block $master spare_${name}_$function]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation [expr {$left + $offset}] $y
      $inst setPlacementStatus FIRM
      lappend cells $inst
      puts $record [format "%s %s %s %s %.3f %.3f %s" [$inst getName] [$master getName] $name $region \
        [expr {($left + $offset) / double($dbu)}] [expr {$y / double($dbu)}] [dict get $row_orient $y]]
      incr count
    }
  }
  take [list $left $lower [expr {$left + $cluster_width}] [expr {$upper + $row_height}]]

  # Every input on the tie-low cell, every output open
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      $iterm connect $low_net
    }
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $low_net
        }
      }
    }
  }

  # The flops stay free for the tree builder, which stops on a dont_touch flop
  foreach inst $cells {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $low_net setDoNotTouch 1
}
close $record
global_connect
utl::info FLW 970 [format "Placed %d spare clusters, %d cells, each at most %.2f um from its site." \
  [llength $spare_clusters] $count [expr {$worst_shift / double($dbu)}]]
