source $::env(FLOW_DIR)/padding.tcl

# CLOCK TRUNKS
# A clock net whose every load is a tree buffer is a trunk and keeps to the
# trunk layers. Leaf nets take the ordinary range.
set block [ord::get_db_block]
set trunks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set trunk 0
    }
  }
  if {$trunk} {
    lappend trunks [$net getName]
  }
}
if {[llength $trunks]} {
  set_net_routing -layers [join $yield_clock_trunk_layers -] [get_nets $trunks]
}
utl::info FLW 910 "[llength $trunks] clock trunk nets kept on [join $yield_clock_trunk_layers -]."
