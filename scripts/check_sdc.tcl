set platform $::env(FLOW_HOME)/platforms/asap7
set sdc $::env(CHECK_SDC)

# LIBRARIES AND NETLIST
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavor {LVT SLVT} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*] 0]
  }
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_verilog $::env(CHECK_NETLIST)
link_design prach_fde

# STAND-ALONE
set faults {}
set delays 0
set handle [open $sdc]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  if {[regexp {^\s*source\s} $line]} {
    lappend faults "line $number sources a file: [string trim $line]"
  }
  if {[regexp {^\s*set_(input|output)_delay\s} $line]} {
    incr delays
  }
}
close $handle

# READ
# Every message counts, an unmatched object as much as an error.
with_output_to_variable text { set ::status [catch {read_sdc $::sdc} ::error] }
if {$status} {
  lappend faults "read_sdc stopped: $error"
}
foreach line [split $text "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend faults $line
  }
}
set clocks [lsort [lmap clock [all_clocks] {get_property $clock name}]]
if {$clocks ne {clk pclk}} {
  lappend faults "clocks defined: [join $clocks]"
}

if {[llength $faults]} {
  puts "FAIL  [file tail $sdc]: [llength $faults] faults, clocks [join $clocks], $delays port delays"
  foreach fault [lrange $faults 0 9] {
    puts "      $fault"
  }
  exit 1
}
puts "PASS  [file tail $sdc]: read alone without a message, clocks [join $clocks], $delays port delays"
