set block [ord::get_db_block]
set chain_count 16

# FIRST PLACEMENT
global_placement -density [place_density_with_lb_addon] -skip_routability

# CLOCK DOMAINS
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL"} {
      return ""
    }
    set through [$driver findITerm CLK]
    if {$through == "NULL"} {
      set through [$driver findITerm A]
    }
    if {$through == "NULL"} {
      return ""
    }
    set net [$through getNet]
  }
  return ""
}

set flops(clk) {}
set flops(pclk) {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk pclk}} {
    utl::error FLW 908 "Scan flop [$inst getName] has no clock from a port."
  }
  lassign [$inst getLocation] x y
  lappend flops($root) [list $x $y $inst]
}

# CHAIN ORDER
# The pclk flops form chain 0. The clk flops are cut into slabs of equal
# count from west to east, and each slab is walked from south to north.
set chains [list [lsort -integer -index 1 $flops(pclk)]]
set clk_flops [lsort -integer -index 0 $flops(clk)]
set total [llength $clk_flops]
set slabs [expr {$chain_count - 1}]
for {set slab 0} {$slab < $slabs} {incr slab} {
  set first [expr {$slab * $total / $slabs}]
  set last [expr {($slab + 1) * $total / $slabs - 1}]
  lappend chains [lsort -integer -index 1 [lrange $clk_flops $first $last]]
}

# CHAIN ENDS
# A flop that samples another clock's flop must not end a chain, so the last
# such flop trades places with the nearest one before it that does not.
proc samples_other_clock {inst root} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net != "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL"} {
      return 0
    }
    set clock [$driver findITerm CLK]
    if {$clock != "NULL"} {
      return [expr {[clock_root [$clock getNet]] ne $root}]
    }
    set input [$driver findITerm A]
    if {$input == "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set root [expr {$chain == 0 ? "pclk" : "clk"}]
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![samples_other_clock [lindex $members $index 2] $root]} {
      break
    }
  }
  if {$index >= 0 && $index != $last} {
    set end [lindex $members $last]
    lset members $last [lindex $members $index]
    lset members $index $end
    lset chains $chain $members
  }
}

# STITCHING
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [port_net $block "scan_in\[$chain\]"]
  foreach flop [lindex $chains $chain] {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
  }

  # scan_out leaves its tie cell for the chain's last output
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$bterm getNet]
  if {$old_net != "NULL"} {
    $bterm disconnect
    set sinks 0
    foreach iterm [$old_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr sinks
      }
    }
    if {$sinks == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  $bterm connect $net
  utl::info FLW 909 "Scan chain $chain: [llength [lindex $chains $chain]] flops."
}
