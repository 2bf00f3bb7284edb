# Scratch routing of a metal-only ECO. Every net near the change is held as
# special wiring, so that the router can only route the touched nets and
# cannot move a neighbour.
read_lef $::env(ECO_TECH_LEF)
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set touched [split [string trim [read [open $::env(ECO_NETS)]]] "\n"]
set touched_set [dict create]
foreach name $touched {
  dict set touched_set $name 1
}

# WINDOW
# The pins of the touched nets, with a margin for detours
set margin [ord::microns_to_dbu $::env(ECO_MARGIN)]
set xlo 1e12
set ylo 1e12
set xhi -1e12
set yhi -1e12
foreach name $touched {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    utl::error FLW 980 "Touched net $name is not in the design."
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set xlo [expr {min($xlo, [$box xMin])}]
    set ylo [expr {min($ylo, [$box yMin])}]
    set xhi [expr {max($xhi, [$box xMax])}]
    set yhi [expr {max($yhi, [$box yMax])}]
  }
}
set xlo [expr {int($xlo - $margin)}]
set ylo [expr {int($ylo - $margin)}]
set xhi [expr {int($xhi + $margin)}]
set yhi [expr {int($yhi + $margin)}]
utl::info FLW 981 "Window ([ord::dbu_to_microns $xlo], [ord::dbu_to_microns $ylo]) to ([ord::dbu_to_microns $xhi], [ord::dbu_to_microns $yhi]) um."
set window_file [open $::env(ECO_REPORT_DIR)/window.txt w]
puts $window_file "$xlo $ylo $xhi $yhi"
close $window_file

# HELD NETS
# Inside the window each wire shape becomes a special box. Outside it a net
# only turns special, since nothing is routed there. A special box keeps only
# the layer's own spacing, so the wires of a net with a non-default rule grow
# by its extra spacing, and every wire no wider than the kit's end-of-line
# width grows at its ends by its end-of-line keep-out (LEF58_EOLKEEPOUT
# forward extension less the layer's spacing), which the router does not
# apply to special boxes.
set end_of_line {M1 {25 13} M2 {25 13} M3 {25 13} M4 {25 24}}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched_set [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    set box [$wire getBBox]
    if {[$box xMax] >= $xlo && [$box xMin] <= $xhi && [$box yMax] >= $ylo && [$box yMin] <= $yhi} {
      set swire [odb::dbSWire_create $net ROUTED]
      set rule [$net getNonDefaultRule]
      set iterator [odb::dbWirePathItr]
      $iterator begin $wire
      while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via == "NULL"} {
              set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire $via $x $y NONE
          } else {
            set layer [$shape getTechLayer]
            set grow 0
            if {$rule != "NULL"} {
              set layer_rule [$rule getLayerRule $layer]
              if {$layer_rule != "NULL"} {
                set grow [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
              }
            }
            set x_grow $grow
            set y_grow $grow
            if {[dict exists $end_of_line [$layer getName]]} {
              lassign [dict get $end_of_line [$layer getName]] eol_width eol_grow
              set dx [expr {[$shape xMax] - [$shape xMin]}]
              set dy [expr {[$shape yMax] - [$shape yMin]}]
              if {$dy <= $eol_width && $dx > $dy} {
                set x_grow [expr {max($x_grow, $eol_grow)}]
              } elseif {$dx <= $eol_width && $dy > $dx} {
                set y_grow [expr {max($y_grow, $eol_grow)}]
              }
            }
            odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $x_grow}] [expr {[$shape yMin] - $y_grow}] \
              [expr {[$shape xMax] + $x_grow}] [expr {[$shape yMax] + $y_grow}] NONE
          }
          incr boxes
        }
      }
      incr held
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
utl::info FLW 982 "$held nets held in the window as $boxes special boxes."

# KEEP-OUTS
# Places where an earlier round left a rule fault on a touched net
set keepouts 0
if {[info exists ::env(ECO_KEEPOUT)] && [file exists $::env(ECO_KEEPOUT)]} {
  foreach line [split [string trim [read [open $::env(ECO_KEEPOUT)]]] "\n"] {
    lassign $line layer_name x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
    incr keepouts
  }
}
utl::info FLW 984 "$keepouts keep-outs from earlier rounds."

# ROUTE
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose
detailed_route -bottom_routing_layer [lindex [split $::env(ECO_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(ECO_LAYERS) -] 1] \
  -output_drc $::env(ECO_REPORT_DIR)/spare_eco_drc.rpt -verbose 1
set antenna [check_antennas -report_file $::env(ECO_REPORT_DIR)/spare_eco_antenna.rpt]
utl::info FLW 983 "Antenna check of the routed nets: $antenna violations."

write_def $::env(ECO_OUT_DEF)
