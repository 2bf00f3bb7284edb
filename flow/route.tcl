source $::env(FLOW_DIR)/padding.tcl
source $::env(PROJECT_DIR)/tools/layout.tcl

# LAYER ADJUSTMENT
# M6 and M7 carry no cell pins, and their reserved quarter is already taken
# out by the obstructions, so they keep 10% back for via access in place of the
# stock 25%.
set_global_routing_layer_adjustment M6-M7 0.10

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

set block [ord::get_db_block]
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
