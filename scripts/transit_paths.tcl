# TRANSIT BUS PATHS AT ONE CORNER
set corner $::env(TRANSIT_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavor {LVT SLVT} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*] 0]
  }
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_db $::env(TRANSIT_ODB)
read_spef $::env(TRANSIT_SPEF)

set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
set_propagated_clock [all_clocks]

# Worst slack of the paths from the input ports, into the second stage and to
# the output ports
proc worst {delay from to} {
  set paths [find_timing_paths {*}$from {*}$to -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "transit_paths: no $delay path $from $to"
    exit 1
  }
  set path [lindex $paths 0]
  return [format "%.1f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set second [get_pins -hierarchical u_txp_pipe.txp_out_data*/D]
foreach {label from to} [list \
    "txp_in to the first stage" [list -from [get_ports txp_in_*]] {} \
    "first stage to the second" [list -from [get_cells -hierarchical u_txp_pipe.data_first*]] [list -to $second] \
    "second stage to txp_out" {} [list -to [get_ports txp_out_*]]] {
  foreach delay {max min} {
    puts [format "transit_paths %s %s %s: %s" $corner [dict get {max setup min hold} $delay] $label [worst $delay $from $to]]
  }
}

# Clock arrival at the stages' registers
foreach stage {data_first txp_out_data} {
  set latest 0.0
  set earliest 1e9
  foreach pin [get_pins -hierarchical u_txp_pipe.${stage}*/CLK] {
    set arrival [get_property $pin arrival_max_rise]
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
  }
  puts [format "transit_paths %s clock at %s: %.1f to %.1f ps" $corner $stage $earliest $latest]
}
