# M5 TO M8 STACKS
# Every crossing of an M5 strap and an M8 strap of one net gets columns of
# stacked single cuts on free M6 tracks across the M8 strap. The M6
# landings use the first and third track after each reserved one, so that cuts
# stand 0.096 um apart and no shape touches a reserved track. The M7 landing
# runs on the free track at the strap's centre.
source $::env(FLOW_DIR)/generated/yield_rules.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

foreach entry $yield_reserved_tracks {
  lassign $entry layer_name direction offset pitch width period
  set ::track_offset($layer_name) [expr {round($offset * $dbu)}]
  set ::track_pitch($layer_name) [expr {round($pitch * $dbu)}]
  set ::track_period($layer_name) $period
}

# Tracks of a layer whose centres lie in [low, high], at the given places after a reserved one
proc landing_tracks {layer low high phases} {
  upvar #0 ::track_offset offset ::track_pitch pitch ::track_period period
  set first [expr {int(ceil(double($low - $offset($layer)) / $pitch($layer)))}]
  set last [expr {int(floor(double($high - $offset($layer)) / $pitch($layer)))}]
  set tracks {}
  for {set index $first} {$index <= $last} {incr index} {
    set phase [expr {$index % $period($layer)}]
    if {$phase in $phases} {
      lappend tracks [expr {$offset($layer) + $index * $pitch($layer)}]
    }
  }
  return $tracks
}

set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]

# Each M6 track with a landing is lost to signals across the whole M8 strap,
# so a stack takes six of the strap's twelve free landing tracks
set stack_cuts 6

# Landing sizes, from the vias' enclosures
set half_wire [expr {round(0.016 * $dbu)}]
set m6_reach [expr {round(0.040 * $dbu)}]
set m7_reach [expr {round(0.027 * $dbu)}]
set m8_margin [expr {round(0.040 * $dbu)}]

# The gaps between a column's lower and upper bank carry the towers'
# east-west buses, and no cell stands in them. A crossing inside a gap gets no
# stack, so that the gap's M6 tracks stay free for those buses. The M5 straps
# there are fed from the stacks above and below the gap, and the M8 strap keeps
# its stacks outside the bank columns.
set ::bank_gaps {}
foreach lower [$block getInsts] {
  if {[[$lower getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  foreach upper [$block getInsts] {
    if {[[$upper getMaster] getName] ne "fakeram_256x128"} {
      continue
    }
    set lower_box [$lower getBBox]
    set upper_box [$upper getBBox]
    if {[$upper_box xMin] == [$lower_box xMin] && [$upper_box yMin] > [$lower_box yMax]} {
      lappend ::bank_gaps [list [$lower_box xMin] [$lower_box yMax] [$lower_box xMax] [$upper_box yMin]]
    }
  }
}
set ::bank_gaps [lsort -unique $::bank_gaps]

proc crosses_gap {x low high} {
  foreach gap $::bank_gaps {
    lassign $gap gap_left gap_low gap_right gap_high
    if {$x >= $gap_left && $x <= $gap_right && $low < $gap_high && $high > $gap_low} {
      return 1
    }
  }
  return 0
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set columns {}
  set rows {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      if {[$box getTechLayer] eq $m5 && $height > $width} {
        lappend columns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      if {[$box getTechLayer] eq $m8 && $width > $height} {
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  set stacks 0
  set cuts 0
  foreach column $columns {
    lassign $column cx1 cy1 cx2 cy2
    set center [expr {($cx1 + $cx2) / 2}]
    # The strap's centre lies on a free M7 track, which carries the stack
    set m7_tracks [landing_tracks M7 [expr {$center - $half_wire}] [expr {$center + $half_wire}] {1 2 3}]
    if {$m7_tracks ne [list $center]} {
      utl::error FLW 922 "$net_name M5 strap at [expr {$center / double($dbu)}] um is not on a free M7 track."
    }
    foreach row $rows {
      lassign $row rx1 ry1 rx2 ry2
      if {$center < $rx1 || $center > $rx2 || $ry1 < $cy1 || $ry2 > $cy2 || [crosses_gap $center $ry1 $ry2]} {
        continue
      }
      set m6_tracks [landing_tracks M6 [expr {$ry1 + $m8_margin}] [expr {$ry2 - $m8_margin}] {1 3}]
      set skip [expr {max(0, ([llength $m6_tracks] - $stack_cuts) / 2)}]
      set m6_tracks [lrange $m6_tracks $skip [expr {$skip + $stack_cuts - 1}]]
      if {[llength $m6_tracks] == 0} {
        continue
      }
      set left [expr {$center - $m6_reach}]
      set right [expr {$center + $m6_reach}]
      foreach y $m6_tracks {
        odb::dbSBox_create $wire $m6 $left [expr {$y - $half_wire}] $right [expr {$y + $half_wire}] STRIPE
        odb::dbSBox_create $wire $via56 $center $y STRIPE
        foreach x $m7_tracks {
          odb::dbSBox_create $wire $via67 $x $y STRIPE
          odb::dbSBox_create $wire $via78 $x $y STRIPE
        }
        incr cuts
      }
      set bottom [expr {[lindex $m6_tracks 0] - $m7_reach}]
      set top [expr {[lindex $m6_tracks end] + $m7_reach}]
      foreach x $m7_tracks {
        odb::dbSBox_create $wire $m7 [expr {$x - $half_wire}] $bottom [expr {$x + $half_wire}] $top STRIPE
      }
      incr stacks
    }
  }
  utl::info FLW 921 "$net_name: $stacks M5 to M8 stacks with $cuts cuts on each via layer."
}
