set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(EVENT_CORNER)
set process [dict get {slow SS fast FF} $corner]

# LIBRARIES FOR ONE CORNER
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavor {RVT LVT SLVT} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${process}_nldm_*] 0]
  }
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$memory.lib
}

read_db $::env(EVENT_LAYOUT)
set ::clock_tree_built 1
cd $::env(PROJECT_DIR)
source [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# OCC_DONE is set one clk edge before BUSY falls, and each crosses into pclk
# by its own synchronizer. The order holds at a pclk edge if the event's
# latest arrival at its first stage, against that stage's clock, comes
# before the busy flag's arrival at its own, less setup and hold. Both
# arrivals are the late ones of one corner.
proc pin_time {pin kind} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property [get_pins $pin] ${kind}_$edge]
    if {$value ne "" && abs($value) < 1e6} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    puts "event_order: no $kind at $pin"
    exit 1
  }
  return [expr {$kind eq "arrival_max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

set event_stage {u_apb_regs.u_sync.stage[8]$_DFF_P_}
set busy_stage {u_apb_regs.u_sync.stage[5]$_DFF_P_}
set event_data [pin_time "$event_stage/D" arrival_max]
set busy_data [pin_time "$busy_stage/D" arrival_max]
set event_clock [pin_time "$event_stage/CLK" arrival_max]
set busy_clock [pin_time "$busy_stage/CLK" arrival_max]
set skew [expr {($event_data - $event_clock) - ($busy_data - $busy_clock)}]
set period [get_property [get_clocks clk] period]
set margin [expr {$period - $skew}]
puts [format "event_order %s: OCC_DONE reaches its first stage %.1f ps later than BUSY reaches its own, each against its stage's clock, and is launched one clk period (%.0f ps) earlier; margin %.1f ps before setup and hold" \
  $corner $skew $period $margin]
