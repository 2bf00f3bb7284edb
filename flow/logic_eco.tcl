source $::env(SCRIPTS_DIR)/load.tcl

# START
# The start database is copied in beside the results, because load_design
# reads from there only.
file copy -force $::env(ECO_START) $::env(RESULTS_DIR)/6_start.odb
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_start.sdc
load_design 6_start.odb 6_start.sdc
source $::env(FLOW_DIR)/padding.tcl
source $::env(PROJECT_DIR)/tools/layout.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set extract [list -ext_model_file $::env(RCX_RULES)]
set prefix $::env(ECO_PREFIX)

proc read_mode {mode} {
  set ::clock_tree_built 1
  set here [pwd]
  cd $::env(PROJECT_DIR)
  # Functional mode is timed at the grade that the layout is built to
  if {$mode eq "func"} {
    source $::env(FLOW_SDC)
  } else {
    source constraints/$mode.sdc
  }
  cd $here
  set_propagated_clock [all_clocks]
}

proc report_eco {stage} {
  puts "ECO $stage"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
}

# Worst paths through the new cells, and into the scan inputs that the
# stitching moved
proc report_new_paths {stage insts chain_pins} {
  set pins {}
  foreach inst $insts {
    lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  }
  foreach delay {max min} {
    set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
    foreach endpoint $chain_pins {
      lappend paths {*}[find_timing_paths -to $endpoint -path_delay $delay -group_path_count 1]
    }
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set where [get_full_name [get_property $path endpoint]]
      }
    }
    if {$worst ne ""} {
      utl::info FLW 965 "$stage: worst $delay slack through the new cells [format %.2f $worst] ps at $where."
    }
  }
}

proc physical {inst} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]
}

proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND CLOCK}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Func is read first and shift last, because shift's constraints, once read,
# are not all undone by reading func again.
read_mode func
extract_parasitics -for_timing {*}$extract
report_eco "before, func"

# START STATE
# Every status and dont-touch flag is put back at the end, so that only the
# ECO's own cells and the repair's changes differ from the start.
set start_status {}
set start_touch {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  if {[$inst isDoNotTouch]} {
    lappend start_touch $inst
  }
}
set start_net_touch {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend start_net_touch $net
  }
}

# PATCH
global_route -start_incremental
source $::env(ECO_CONES)
utl::info FLW 951 "Patch: [llength $eco_new_insts] new cells, [llength $eco_changed_pins] register inputs moved to new cones."

# DEAD GATES
# The old cones of the changed register inputs, as far as nothing else reads them.
set touched_nets {}
set swept 0
set queue $eco_old_nets
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[$net getBTerms] ne ""} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} {
    lappend touched_nets $net
    continue
  }
  if {$driver eq "" || [regexp {^(DFF|SDF|ICG|fakeram|TIE)} [[$driver getMaster] getName]]} {
    continue
  }
  foreach iterm [signal_iterms $driver] {
    if {![$iterm isOutputSignal]} {
      lappend queue [$iterm getNet]
    }
  }
  utl::info FLW 952 "Swept [$driver getName] ([[$driver getMaster] getName])."
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr swept
}
utl::info FLW 953 "$swept dead gates swept."

# PLACEMENT
# Each new cell starts at the mean place of the placed cells that it shares
# nets with. Fillers and decaps give way in a window round that place, and
# the new cells are legalized with every other cell locked.
set new_insts $eco_new_insts
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [signal_iterms $inst] {
      foreach other [[$iterm getNet] getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    utl::error FLW 954 "New cell [$inst getName] shares no net with a placed cell."
  }
}

set window_x [expr {round($::env(ECO_WINDOW_X) * $dbu)}]
set window_y [expr {round($::env(ECO_WINDOW_Y) * $dbu)}]
set cleared {}
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  foreach other [$block getInsts] {
    if {![physical $other] || [string match TAPCELL* [[$other getMaster] getName]]} {
      continue
    }
    lassign [$other getLocation] ox oy
    if {abs($ox - $x) <= $window_x && abs($oy - $y) <= $window_y} {
      dict set cleared [$other getName] [[$other getMaster] getName]
    }
  }
}
set decaps 0
dict for {name master} $cleared {
  if {[string match DECAP* $master]} {
    incr decaps
  }
  odb::dbInst_destroy [$block findInst $name]
}
utl::info FLW 955 "[expr {[dict size $cleared] - $decaps}] fillers and $decaps decaps cleared round the new cells."

foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  utl::info FLW 956 "[$inst getName] [[$inst getMaster] getName] at [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]]."
}

# CLOCKS
# A new flop hangs on the nearest leaf net of its clock that a tree buffer
# drives with no clock gate above it.
proc clock_source {net {through_gates 0}} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {$through_gates && [string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set leaf_nets {}
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_} [$net getName]]} {
    continue
  }
  set source [clock_source $net]
  if {$source ne ""} {
    dict lappend leaf_nets $source $net
  }
}

proc nearest_sink {inst nets pin_pattern} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![string match $pin_pattern [[$iterm getMTerm] getName]]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $iterm
      }
    }
  }
  return $best
}

set clock_nets {}
foreach hook $eco_clock_hooks {
  lassign $hook inst clock
  if {![dict exists $leaf_nets $clock]} {
    utl::error FLW 957 "No ungated leaf net of $clock."
  }
  set sink [nearest_sink $inst [dict get $leaf_nets $clock] CLK]
  set net [$sink getNet]
  [$inst findITerm CLK] connect $net
  lappend clock_nets $net
  utl::info FLW 958 "[$inst getName] on [$net getName], beside [[$sink getInst] getName]."
}

# SCAN
# Scan enable from the nearest leaf of its tree. Each new scan flop goes into
# its clock's chain after the nearest scan flop, ahead of that flop's
# successor, which then takes its scan input from the new flop.
set enable_nets {}
foreach net [$block getNets] {
  if {[regexp {^(scan_en|scan_enable_.*)$} [$net getName]]} {
    lappend enable_nets $net
  }
}
proc chain_source {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set successor {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [lsearch -exact $new_insts $inst] >= 0} {
    continue
  }
  set source [chain_source [[$inst findITerm SI] getNet]]
  if {$source ne ""} {
    dict set successor [$source getName] $inst
  }
}

set scan_nets {}
set chain_pins {}
foreach inst $eco_scan_flops {
  set sink [nearest_sink $inst $enable_nets SE]
  set net [$sink getNet]
  $net setDoNotTouch 0
  [$inst findITerm SE] connect $net
  lappend scan_nets $net

  set clock [[$inst findITerm CLK] getNet]
  set clock_root [clock_source $clock]
  set candidates {}
  foreach {name next} $successor {
    set previous [$block findInst $name]
    set previous_clock [[$previous findITerm CLK] getNet]
    if {[lsearch -exact $new_insts $previous] < 0 && [clock_source $previous_clock 1] eq $clock_root} {
      lappend candidates $previous
    }
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  foreach previous $candidates {
    lassign [$previous getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $previous
    }
  }
  if {$best eq ""} {
    utl::error FLW 959 "No chain of $clock_root for [$inst getName]."
  }
  set next [dict get $successor [$best getName]]
  set chain_net [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] connect $chain_net
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  lappend chain_pins [get_pins "[$next getName]/SI"]
  dict set successor [$best getName] $inst
  dict set successor [$inst getName] $next
  lappend scan_nets $chain_net [[$inst findITerm QN] getNet]
  utl::info FLW 960 "[$inst getName] stitched after [$best getName] and ahead of [$next getName]."
}

# ROUTING
# New nets, nets whose pins changed, and the clock, scan-enable and chain nets
# that took a new pin are routed again. Every other wire stays.
set reroute {}
foreach inst $new_insts {
  foreach iterm [signal_iterms $inst] {
    dict set reroute [[$iterm getNet] getName] 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      dict set reroute [[$iterm getNet] getName] 1
    }
  }
}
foreach net [concat $touched_nets $clock_nets $scan_nets] {
  dict set reroute [$net getName] 1
}
foreach iterm $eco_changed_pins {
  dict set reroute [[$iterm getNet] getName] 1
}
# Each net's cause goes to a list for the run record.
set causes {}
foreach name [dict keys $reroute] {
  dict set causes $name "pins changed"
}
foreach inst $new_insts {
  foreach iterm [signal_iterms $inst] {
    if {[string match $prefix* [[$iterm getNet] getName]]} {
      dict set causes [[$iterm getNet] getName] "new net"
    }
  }
}
foreach net $clock_nets {
  dict set causes [$net getName] "clock leaf"
}
foreach net $scan_nets {
  dict set causes [$net getName] [expr {[regexp {^scan_en} [$net getName]] ? "scan enable" : "scan chain"}]
}
set cause_file [open $::env(RESULTS_DIR)/${prefix}nets.txt w]
foreach name [lsort [dict keys $causes]] {
  puts $cause_file "[dict get $causes $name]\t$name"
}
close $cause_file

foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 961 "[dict size $reroute] nets routed again: [lsort [dict keys $reroute]]"
global_route -end_incremental
detailed_route -droute_end_iter 20 -verbose 0

# REPAIR
# Only the new cells may be sized, and only the nets that the patch touched
# may be buffered, so that every other path keeps its cells. The start cells
# stay locked, and clock and scan-enable nets stay as they are.
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    $inst setDoNotTouch 1
  }
}
set repairable {}
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {[$net getSigType] ne "CLOCK" && [lsearch -exact $clock_nets $net] < 0 && ![regexp {^scan_en} $name]} {
    dict set repairable $name 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $repairable [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set route_args [list -droute_end_iter 20 -verbose 0]
foreach mode {func shift} {
  read_mode $mode
  extract_parasitics -for_timing {*}$extract
  report_eco "patched, $mode"
  report_new_paths "patched, $mode" $new_insts $chain_pins
  repair_routed -rounds 3 -setup_margin 0 -skip_hold -extract_args $extract -route_args $route_args
  unset_dont_use $::env(HOLD_REPAIR_CELLS)
  repair_routed -rounds 3 -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) -skip_design \
    -repair_args [list -skip_buffering] -extract_args $extract -route_args $route_args
  set_dont_use $::env(HOLD_REPAIR_CELLS)
  report_eco "after, $mode"
  report_new_paths "after, $mode" $new_insts $chain_pins
}

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr added
    utl::info FLW 962 "Repair added $name ([[$inst getMaster] getName])."
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
    utl::info FLW 963 "Repair resized $name from [dict get $masters_before $name] to [[$inst getMaster] getName]."
  }
}
utl::info FLW 964 "Repair: $added cells added, $resized resized."

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst $start_touch {
  $inst setDoNotTouch 1
}
foreach net $start_net_touch {
  $net setDoNotTouch 1
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name] && [$inst getPlacementStatus] ne [dict get $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}

# FILL
filler_placement -prefix [string toupper $prefix]FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
