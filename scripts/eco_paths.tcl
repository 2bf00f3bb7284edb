# PATHS THROUGH AN ECO'S CELLS AT ONE CORNER, IN ONE MODE
set corner $::env(ECO_PATHS_CORNER)
set mode $::env(ECO_PATHS_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavor {LVT SLVT} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*] 0]
  }
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_db $::env(ECO_PATHS_ODB)
read_spef $::env(ECO_PATHS_SPEF)

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Worst setup and hold through the outputs of the cells that the ECO took
foreach name $::env(ECO_PATHS_CELLS) {
  set pins [get_pins -quiet $name/Y]
  if {[llength $pins] == 0} {
    puts "eco_paths: no cell $name"
    exit 1
  }
  foreach delay {max min} {
    set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "eco_paths $mode $corner [dict get {max setup min hold} $delay] $name: no timed path"
      continue
    }
    set path [lindex $paths 0]
    puts [format "eco_paths %s %s %s %s: %.1f ps, %s to %s" $mode $corner [dict get {max setup min hold} $delay] \
      $name [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
