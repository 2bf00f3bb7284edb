# WORST SETUP PATHS ON A SIGN-OFF LAYOUT
set signoff $::env(SETUP_PATHS_DIR)
set mode [expr {[info exists ::env(SETUP_PATHS_MODE)] ? $::env(SETUP_PATHS_MODE) : "func"}]
set corner [expr {[info exists ::env(SETUP_PATHS_CORNER)] ? $::env(SETUP_PATHS_CORNER) : "SS"}]
set count [expr {[info exists ::env(SETUP_PATHS_COUNT)] ? $::env(SETUP_PATHS_COUNT) : 20}]
set out $::env(SETUP_PATHS_OUT)
file mkdir [file dirname $out]

# LIBRARIES
# Sign-off keeps its own copies of the sequential libraries, which drop the
# clock gates' when conditions, so those copies are read where they exist.
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set kit [lindex [glob $platform/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*] 0]
    set own $signoff/liberty[regsub {\.gz$} [file normalize $kit] {}]
    read_liberty [expr {[file exists $own] ? $own : $kit}]
  }
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $platform/$memory.lib
}
read_db $signoff/layout/final.odb

# CONSTRAINTS
set spef $signoff/parasitics/$corner.spef
set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

set ::clock_tree_built 1
set SIGNOFF_CORNER $corner
set SIGNOFF_ROLE slow
set SIGNOFF_MODE $mode
source constraints/$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The port budgets ask for arrivals, after which the timer keeps the reduced
# net models, so the parasitics are read again as sign-off does.
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# WORST PATHS
puts [format "worst setup slack %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out.worst.rpt

# ENDPOINTS BELOW A SLACK
# Every endpoint under the bound, one path each, for the class table.
if {[info exists ::env(SETUP_PATHS_BELOW)]} {
  report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(SETUP_PATHS_BELOW) -format full -digits 4 > $out.below.rpt

  # The worst path of each interface class, under the bound or not
  set memories [get_cells -quiet -filter "ref_name =~ fakeram*" *]
  set banks [get_cells -quiet -filter "ref_name == fakeram_256x128" *]
  set report "$out.classes.rpt"
  report_checks -path_delay max -from $banks -format full -digits 4 > $report
  report_checks -path_delay max -from $banks -to [get_pins -quiet -hierarchical u_xform_engine.*/D] -format full -digits 4 >> $report
  report_checks -path_delay max -from $memories -group_path_count 3 -format full -digits 4 >> $report
  report_checks -path_delay max -through [get_ports txp_in_*] -format full -digits 4 >> $report
  report_checks -path_delay max -through [get_ports txp_out_*] -format full -digits 4 >> $report
  report_checks -path_delay max -from [get_ports {s_axis_smp_* occ_strobe m_axis_bin_tready}] -format full -digits 4 >> $report
  report_checks -path_delay max -to [get_ports m_axis_bin_*] -format full -digits 4 >> $report
  report_checks -path_delay max -from [get_ports {apb_* scan_in*}] -format full -digits 4 >> $report
  report_checks -path_delay max -to [get_ports {apb_* scan_out*}] -format full -digits 4 >> $report
  report_checks -path_delay max -from [get_clocks clk] -to [get_clocks pclk] -format full -digits 4 >> $report
  report_checks -path_delay max -from [get_clocks pclk] -to [get_clocks clk] -format full -digits 4 >> $report
}

# NAMED PAIRS
# Each line of the file names a launch and a capture register.
if {[info exists ::env(SETUP_PATHS_PAIRS)]} {
  set pairs [open $::env(SETUP_PATHS_PAIRS)]
  close [open $out.pairs.rpt w]
  while {[gets $pairs line] >= 0} {
    if {[llength $line] != 2} {
      continue
    }
    lassign $line from to
    set from_cells [get_cells -quiet [string map {[ \\[ ] \\]} $from]]
    set to_cells [get_cells -quiet [string map {[ \\[ ] \\]} $to]]
    if {![llength $from_cells] || ![llength $to_cells]} {
      set report [open $out.pairs.rpt a]
      puts $report "Missing pair: $from $to\n"
      close $report
      continue
    }
    report_checks -path_delay max -from $from_cells -to $to_cells -format full_clock_expanded \
      -fields {slew cap fanout input_pin} -digits 4 >> $out.pairs.rpt
  }
  close $pairs
}

# CLOCK PINS OF THE NAMED REGISTERS
# Each register's clock pin with its slew and the cell that drives it.
if {[info exists ::env(SETUP_PATHS_PAIRS)]} {
  set pairs [open $::env(SETUP_PATHS_PAIRS)]
  set registers {}
  while {[gets $pairs line] >= 0} {
    foreach name $line {
      dict set registers $name 1
    }
  }
  close $pairs
  set report [open $out.clocks.tsv w]
  foreach name [dict keys $registers] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]/CLK]
    if {![llength $pin]} {
      puts $report "$name\tmissing"
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    set slew [get_property $pin slew_max_rise]
    set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
    puts $report [join [list $name $slew [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name] $fanout] \t]
  }
  close $report
}
