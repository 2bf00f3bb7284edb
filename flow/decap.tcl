source $::env(FLOW_DIR)/generated/yield_rules.tcl

# DECAP CELLS
# Decaps fill the free gaps ahead of the fillers. Every padded cell keeps the
# site on each side for filler alone, so a gap shrinks by one site at each end
# that meets a padded cell.
set db [ord::get_db]
set block [ord::get_db_block]
set decaps {}
foreach size {10 6 4 2 1} {
  lappend decaps [$db findMaster DECAPx${size}_ASAP7_75t_L]
}
set padded [dict create]
foreach name $yield_padded_masters {
  dict set padded $name 1
}

# Occupied spans by row, each with a flag for padded cells
set spans [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] \
    [dict exists $padded [[$inst getMaster] getName]] [$box yMax]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tall {}
dict for {y cells} $spans {
  foreach cell $cells {
    if {[lindex $cell 3] - $y > $row_height} {
      lappend tall [list $y {*}$cell]
    }
  }
}

set count 0
set width 0
set area 0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  set box [$row getBBox]
  set y [$box yMin]
  set cells {}
  if {[dict exists $spans $y]} {
    set cells [dict get $spans $y]
  }

  # Blocks and other cells taller than a row cover it too
  foreach cell $tall {
    lassign $cell bottom left right flag top
    if {$bottom < $y && $top > $y} {
      lappend cells [list $left $right 0 $top]
    }
  }
  lappend cells [list [$box xMax] [$box xMax] 0]

  # Gaps between the right edge reached so far and the next cell
  set edge [$box xMin]
  set edge_padded 0
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell left right cell_padded
    set start [expr {$edge + $edge_padded * $site_width}]
    set end [expr {min($left, [$box xMax]) - $cell_padded * $site_width}]
    foreach master $decaps {
      while {$end - $start >= [$master getWidth]} {
        set decap [odb::dbInst_create $block $master DECAP_$count]
        $decap setOrient [$row getOrient]
        $decap setLocation $start $y
        $decap setPlacementStatus PLACED
        incr start [$master getWidth]
        incr count
        incr width [$master getWidth]
        incr area [expr {[$master getWidth] * [$master getHeight]}]
      }
    }
    if {$right >= $edge} {
      set edge $right
      set edge_padded $cell_padded
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
utl::info FLW 920 [format "Decaps: %d cells, %.1f um of row, %.1f um2, %.2f%% of the core." \
  $count [expr {double($width) / $dbu}] [expr {$area / double($dbu * $dbu)}] [expr {100.0 * $area / $core_area}]]
