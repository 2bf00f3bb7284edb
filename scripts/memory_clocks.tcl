set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(MEMORY_CLOCKS_CORNER)
set layout $::env(MEMORY_CLOCKS_ODB)
set parasitics $::env(MEMORY_CLOCKS_SPEF)
set liberty_copies [expr {[info exists ::env(MEMORY_CLOCKS_LIBERTY)] ? $::env(MEMORY_CLOCKS_LIBERTY) : ""}]
set memory_masters [expr {[info exists ::env(MEMORY_CLOCKS_MASTERS)] ? $::env(MEMORY_CLOCKS_MASTERS) : "fakeram*"}]
set clock_name clk
set skew_limit 80.0
set expected {fakeram_256x128 12 fakeram_256x64 2 fakeram7_128x64 1}

proc fail {message} {
  puts "memory_clocks: $message"
  exit 1
}

foreach file [list $layout $parasitics] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
if {$corner ni {SS FF TT}} {
  fail "unknown corner $corner"
}

# LIBRARIES FOR ONE CORNER
# Sign-off reads its own edited copy of a library where it keeps one (the
# sequential cells), so that copy is taken in place of the platform's.
suppress_message STA 1212
set libraries {}
foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libraries [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*] 0]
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
  set liberty_source "liberty $corner with $copies_read copies from $liberty_copies"
} else {
  set liberty_source "liberty $corner of the platform"
}

# LAYOUT AND CONSTRAINTS
# The parasitics are read again after the constraints, as in sign-off. The
# port budgets ask for clock arrivals, and the reduced net models that the
# timer keeps from them are not updated by a later load. A DEF of the layout
# serves a layout tool that cannot read the sign-off's database schema.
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
read_spef $parasitics

set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $parasitics

# CLOCK PINS
# Every register and memory clock pin of clk. An untimed register pin is
# counted and left out of the skew, and an untimed memory pin fails below.
set register_pins {}
set memory_pins {}
set memory_clocks {}
set untimed 0
foreach pin [all_registers -clock_pins -clock $clock_name] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && abs($arrival) > 1e6} {
    set arrival ""
  }
  if {[string match $memory_masters $master]} {
    dict set memory_pins [get_full_name [get_cells -of_objects $pin]] $arrival
    dict set memory_clocks [get_full_name $pin] $arrival
  } elseif {$arrival eq ""} {
    incr untimed
  } else {
    dict set register_pins [get_full_name $pin] $arrival
  }
}

set other_clocks {}
foreach clock [all_clocks] {
  set other_name [get_name $clock]
  if {$other_name ne $clock_name && ![get_property $clock is_virtual]} {
    lappend other_clocks "[llength [all_registers -clock_pins -clock $clock]] register clock pins of $other_name"
  }
}

# MEMORIES
set memories [get_cells -hierarchical -filter "ref_name =~ $memory_masters" *]
if {![llength $memories]} {
  fail "no instance of $memory_masters"
}
set found {}
foreach memory $memories {
  dict incr found [get_property $memory ref_name]
}
dict for {master count} $expected {
  set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
  if {$have != $count} {
    fail "$have instances of $master, expected $count"
  }
}

# WRITE REGISTERS
# Every input but the clock, traced back to the clock pins that launch into it.
# Ports and other memories are no write registers.
set rows {}
set errors {}
set late_count 0
foreach memory [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $memories] {
  set name [get_full_name $memory]
  if {![dict exists $memory_pins $name] || [dict get $memory_pins $name] eq ""} {
    lappend errors "$name has no clock arrival"
    continue
  }
  set arrival [dict get $memory_pins $name]
  set inputs {}
  foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
    if {![dict exists $memory_clocks [get_full_name $pin]]} {
      lappend inputs $pin
    }
  }
  set writers {}
  set others 0
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set start_name [get_full_name $start]
    if {[dict exists $register_pins $start_name]} {
      dict set writers $start_name [dict get $register_pins $start_name]
    } else {
      incr others
    }
  }
  if {![dict size $writers]} {
    lappend errors "$name has no write register"
    continue
  }
  set times [dict values $writers]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  if {$arrival > $earliest} {
    incr late_count
  }
  lappend rows [list $name $arrival [llength $inputs] [dict size $writers] $others $earliest $latest \
    [expr {$arrival - $earliest}] [expr {$arrival - $latest}]]
}

# REPORT
puts "memory_clocks $clock_name func $corner: late rise arrivals in ps, propagated clock"
puts "the last two columns are the memory's arrival minus the earliest and the latest write register"
puts [format "%-32s %8s %6s %7s %6s %9s %9s %9s %9s" memory arrival inputs writers other earliest latest \
  "to first" "to last"]
foreach row $rows {
  lassign $row name arrival inputs writers others earliest latest to_earliest to_latest
  puts [format "%-32s %8.1f %6d %7d %6d %9.1f %9.1f %+9.1f %+9.1f" $name $arrival $inputs $writers $others \
    $earliest $latest $to_earliest $to_latest]
}
foreach error $errors {
  puts "memory_clocks: $error"
}
if {[llength $errors]} {
  exit 1
}
if {![dict size $register_pins]} {
  fail "no register with a clock arrival"
}

set register_times [dict values $register_pins]
set register_min [tcl::mathfunc::min {*}$register_times]
set register_max [tcl::mathfunc::max {*}$register_times]
set memory_times [lsearch -all -inline -not -exact [dict values $memory_clocks] ""]
set memory_untimed [expr {[dict size $memory_clocks] - [llength $memory_times]}]
set all_times [concat $register_times $memory_times]
set skew [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]
puts [format "registers: %d clock pins, %d untimed, earliest %.1f ps, latest %.1f ps, skew %.1f ps" \
  [dict size $register_pins] $untimed $register_min $register_max [expr {$register_max - $register_min}]]
puts [format "memories: earliest %.1f ps, latest %.1f ps, %d of %d clocked after their earliest write register" \
  [tcl::mathfunc::min {*}$memory_times] [tcl::mathfunc::max {*}$memory_times] $late_count [llength $rows]]
puts [format "skew over %d clock pins (%d registers, %d memories): %.1f ps, limit %.1f ps, margin %.1f ps, parasitics %s, %s" \
  [llength $all_times] [dict size $register_pins] [llength $memory_times] $skew $skew_limit \
  [expr {$skew_limit - $skew}] $parasitics $liberty_source]
puts "not counted: [join [concat [list "[expr {$untimed + $memory_untimed}] untimed pins of $clock_name"] $other_clocks] {, }]"
