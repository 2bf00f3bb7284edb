source $::env(RESULTS_DIR)/floorplan_plan.tcl

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# SCAN FLOPS
set swapped 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQN|DFFLQN)(x[0-9])(_ASAP7_75t_[A-Z]+)$} $master -> kind drive flavor]} {
    continue
  }
  set name [$inst getName]
  set synchronizer 0
  foreach pattern $fp_synchronizers {
    if {[regexp $pattern $name]} {
      set synchronizer 1
    }
  }
  if {$synchronizer} {
    incr plain
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set scan_master [$db findMaster [string map {DFFHQN SDFH DFFLQN SDFL} $kind]$drive$flavor]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# CLOCK GATE TEST ENABLES
set gates 0
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
  }
}
foreach inst $clock_gates {
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {$old_net == $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates

  # Ties left without loads go too
  if {$old_net != "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
}

utl::info FLW 902 "Scan: $swapped flops swapped, $plain synchronizer flops kept plain, $gates clock gates tied to scan_en."
