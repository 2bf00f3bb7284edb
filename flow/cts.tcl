source $::env(FLOW_DIR)/padding.tcl
source $::env(PROJECT_DIR)/tools/layout.tcl

# Trunk wires are estimated on M5, where they will run
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# MEMORY CLOCK GATES
# The tree builder would put the memories on a macro tree of their own, clocked
# well ahead of the registers. Each memory's own clock gate leaves the clock
# here and is hung on the register tree once it stands.
set ::memory_clock_gates {}
set port_net [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate_net [[$inst findITerm clk] getNet]
  set gate NULL
  if {$gate_net != "NULL" && [llength [$gate_net getITerms]] == 2} {
    foreach iterm [$gate_net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
  }
  if {$gate == "NULL" || [[$gate findITerm CLK] getNet] != $port_net} {
    utl::error FLW 915 "Memory [$inst getName] is not clocked by a clock gate of its own on clk."
  }
  lappend ::memory_clock_gates [$gate getName]
  [$gate findITerm CLK] disconnect
}
utl::info FLW 911 "[llength $::memory_clock_gates] memory clock gates taken off the clock for the tree."

# TRUNK
# clk enters at the south edge midpoint, at the foot of tower 1's west
# column, and runs up on M5 to a buffer at the core centre, in that column's
# bank gap. The tree is built from there.
lassign [ord::get_core_area] core_left core_bottom core_right core_top
set centre_y [expr {($core_bottom + $core_top) / 2}]
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}]
set tree_buffer [$db findMaster $::env(CTS_TREE_BUFFER)]

proc place_clock_buffer {block master name x y input output} {
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
}

proc clock_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

$port_net setSigType CLOCK
set sinks [$port_net getITerms]
set trunk [clock_net $block clk_trunk]
set spine [clock_net $block clk_spine]
place_clock_buffer $block $tree_buffer clk_root $clock_x $core_bottom $port_net $trunk
place_clock_buffer $block $tree_buffer clk_centre $clock_x $centre_y $trunk $spine
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $spine
}
keep_net_layers M5-M6 [get_nets {clk clk_trunk}]

# The builder moves and resizes cells placed by hand unless they are
# legalized and then held
detailed_placement
foreach name {clk_root clk_centre} {
  [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells {clk_root clk_centre}]
set_dont_touch [get_nets {clk clk_trunk}]

set ::env(CTS_ARGS) [list -tree_buf $::env(CTS_TREE_BUFFER) -root_buf $::env(CTS_TREE_BUFFER) \
  -buf_list $::env(CTS_BUF_LIST) -max_skew $::env(CTS_MAX_SKEW)]
