set platform $::env(FLOW_HOME)/platforms/asap7
set side $::env(SLACK_SIDE)
set corner $::env(SLACK_CORNER)
set mode $::env(SLACK_MODE)
set process [dict get {slow SS fast FF} $corner]

# LIBRARIES
# The first library sets the session's units, and the memories' are ns where
# the SDC is in ps, so they come last. The model side needs them only for the
# memory derates that the SDC names.
if {$side eq "flat"} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach flavor {LVT SLVT} {
      read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${process}_nldm_*] 0]
    }
  }
} else {
  read_liberty $::env(SLACK_LIB)
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$memory.lib
}

# FLAT BLOCK
if {$side eq "flat"} {
  read_db $::env(SLACK_ODB)
  read_spef $::env(SLACK_SPEF)
}

# MODEL IN A WRAPPER
# One instance of the model, wired to top ports that copy the netlist's own,
# so that a pin missing from the model stops the link.
if {$side eq "model"} {
  set handle [open $::env(SLACK_NETLIST)]
  set header {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} {
      break
    }
    append header $line "\n"
  }
  close $handle
  regexp {module\s+prach_fde\s*\(([^)]*)\);(.*)$} $header -> names declarations
  set ports [lmap name [split $names ","] {string trim $name}]
  set wrapper $::env(SLACK_OUT).wrapper.v
  set handle [open $wrapper w]
  puts $handle "module prach_fde_top ([join $ports {, }]);"
  puts $handle [string trim $declarations]
  puts $handle "  prach_fde u_block ([join [lmap name $ports {string cat . $name ( $name )}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  with_output_to_variable ::link_text { link_design prach_fde_top }
  if {[regexp -nocase {warning|error} $::link_text]} {
    puts $::link_text
    error "the model does not fit the netlist's ports"
  }
}

# CONSTRAINTS
# Both sides take the port delays from the clock at the clk pin, because the
# model has no register to refer to. The model's checks carry the derates and
# its clock-to-output arcs do not, so the model side keeps the SDC's cell
# derate, as the chip will for the block as for its own cells.
set ::env(HANDOFF_MODEL) 1
if {$side eq "model"} {
  with_output_to_variable ::sdc_text { read_sdc constraints/$::mode.sdc }
  if {[regexp -nocase {warning|error} $::sdc_text]} {
    puts $::sdc_text
    error "the constraints do not fit the model"
  }
} else {
  read_sdc constraints/$mode.sdc
}
set_propagated_clock [all_clocks]

# As in the hand-off views, the scan enable is held at the scan flops only.
if {$side eq "flat" && $mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
}

# PORT SLACKS
set clocks [lmap clock [all_clocks] {get_property [get_property $clock sources] full_name}]
set handle [open $::env(SLACK_OUT) w]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_property $port full_name]
  if {$name in $clocks} {
    continue
  }
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    puts $handle "$name [get_property $port direction] constant constant"
    continue
  }
  set values {}
  foreach property {slack_max slack_min} {
    set value [get_property $port $property]
    if {[string is double -strict $value] && abs($value) < 1e9} {
      lappend values [format %.2f $value]
    } else {
      lappend values none
    }
  }
  puts $handle "$name [get_property $port direction] [join $values]"
}
close $handle
