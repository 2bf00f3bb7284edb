set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set clock_name $::env(CLOCK_NAME)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set process [dict get {slow SS fast FF} $corner]

# LIBRARIES FOR ONE CORNER
# With CLOCK_LIBERTY set, a library that has a copy under that folder (the
# sign-off keeps edited copies of the sequential cells) is read from there.
set liberty_copies [expr {[info exists ::env(CLOCK_LIBERTY)] ? $::env(CLOCK_LIBERTY) : ""}]
set libraries {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavor {RVT LVT SLVT} {
    lappend libraries [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${process}_nldm_*] 0]
  }
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  lappend libraries $platform/lib/NLDM/$memory.lib
}
set copies_read 0
foreach library $libraries {
  set copy $liberty_copies[file normalize $library]
  if {$liberty_copies ne "" && [file exists $copy]} {
    set library $copy
    incr copies_read
  }
  read_liberty $library
}
if {$liberty_copies ne ""} {
  set liberty_source "liberty $process with $copies_read copies from $liberty_copies"
} else {
  set liberty_source "liberty $process of the platform"
}

set layout $::env(CLOCK_LAYOUT)
if {[file extension $layout] eq ".def"} {
  read_lef [lindex [glob $platform/lef/asap7_tech_*.lef] 0]
  foreach flavor {L R SL} {
    read_lef [lindex [glob $platform/lef/asap7sc7p5t_28_${flavor}_*.lef] 0]
  }
  foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$memory.lef
  }
  read_def $layout
} else {
  read_db $layout
}
set ::clock_tree_built 1
cd $::env(PROJECT_DIR)
if {$::env(CLOCK_SDC) ne ""} {
  source $::env(CLOCK_SDC)
} else {
  source constraints/$mode.sdc
}
set_propagated_clock [all_clocks]

# A clock gate held open by case analysis passes no edge in the timer, though
# its clock arc is the same in every mode. The enable is freed so that the
# registers behind the gates are measured too.
if {$mode eq "shift" && $::env(CLOCK_SDC) eq ""} {
  unset_case_analysis [get_ports scan_en]
}

# PARASITICS
# An unrouted layout is timed on wires estimated from the placement
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics_source "parasitics $::env(CLOCK_SPEF)"
} elseif {$::env(CLOCK_PARASITICS) eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics_source "parasitics estimated from the placement"
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set parasitics_source "parasitics of its own extraction"
}

# LATENCY AT EVERY CLOCK PIN
# Every register and memory clock pin of the clock is counted. An untimed pin
# fails the report and stays out of the figures.
set count 0
set memory_count 0
set untimed 0
set late_max -1e9
set late_min 1e9
set early_min 1e9
foreach pin [all_registers -clock_pins -clock $clock_name] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e6} {
    incr untimed
    continue
  }
  incr count
  if {[get_property [get_cells -of_objects $pin] is_memory]} {
    incr memory_count
  }
  if {$late > $late_max} {
    set late_max $late
    set latest [get_full_name $pin]
  }
  if {$late < $late_min} {
    set late_min $late
    set earliest [get_full_name $pin]
  }
  set early_min [expr {min($early_min, $early)}]
}

# Registers of the other clocks
set other_clocks {}
foreach clock [all_clocks] {
  set other_name [get_name $clock]
  if {$other_name ne $clock_name && ![get_property $clock is_virtual]} {
    lappend other_clocks "[llength [all_registers -clock_pins -clock $clock]] register clock pins of $other_name"
  }
}

if {$count == 0} {
  puts "clock_report $clock_name $mode $corner: no register with a clock arrival"
  exit 1
}
set skew [expr {$late_max - $late_min}]
set insertion $late_max
set failed [expr {$skew > $skew_limit || $insertion > $insertion_limit || $untimed > 0}]
puts [format "clock_report %s %s %s: %d clock pins (%d registers, %d memories), %d untimed, insertion %.1f ps (limit %s), skew %.1f ps (limit %s), earliest early arrival %.1f ps, %s, %s %s" \
  $clock_name $mode $corner $count [expr {$count - $memory_count}] $memory_count $untimed $insertion $insertion_limit \
  $skew $skew_limit $early_min $parasitics_source $liberty_source [expr {$failed ? "FAIL" : "PASS"}]]
puts "  latest   $latest"
puts "  earliest $earliest"
puts "  not counted: [join [concat [list "$untimed untimed pins of $clock_name"] $other_clocks] {, }]"
exit $failed
