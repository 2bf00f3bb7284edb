# WORST BANK READ PATHS AT THE SLOW CORNER
set platform $::env(FLOW_HOME)/platforms/asap7
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavor {LVT SLVT} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*] 0]
  }
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_db $::env(READ_PATHS_ODB)
read_spef $::env(READ_PATHS_SPEF)

set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
set_propagated_clock [all_clocks]

# Each tower into the engine and into the output unit
set engine [get_pins -hierarchical u_xform_engine.*/D]
set output [get_pins -hierarchical u_bin_out.*/D]
foreach group {0 1 2} {
  set banks [get_cells -hierarchical -filter "ref_name == fakeram_256x128" u_bank_array.bank_g${group}_*]
  foreach {label ends} [list engine $engine output $output] {
    puts "tower $group into the $label"
    report_checks -path_delay max -from $banks -to $ends -digits 1 -format summary
  }
}
