# STATIC DROP BY PART OF THE GRID
# Solves one rail with the given layers made ideal, so that runs with one more
# part ideal each time split the worst drop into the parts' shares.
set database $::env(IR_DB)
set rail $::env(IR_NET)
set ideal [split [string trim [expr {[info exists ::env(IR_IDEAL)] ? $::env(IR_IDEAL) : ""}]] " "]
set out $::env(IR_OUT)

if {[file extension $database] eq ".def"} {
  set platform $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $platform/asap7_tech_1x_201209.lef
  foreach lef [glob $platform/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
  }
  foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/$memory.lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $rail]

# RESISTANCES
# Sheet resistance per square and per cut, as the kit's extraction sets them
set ohms {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
}
set scale [expr {[info exists ::env(IR_SCALE)] ? $::env(IR_SCALE) : ""}]
dict for {layer value} $ohms {
  if {[lsearch -exact $ideal $layer] >= 0} {
    set value 1e-6
  }
  if {[dict exists $scale $layer]} {
    set value [expr {$value * [dict get $scale $layer]}]
  }
  [$tech findLayer $layer] setResistance $value
}
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0.7
  }
  if {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# INSTANCE POWER
# The table holds instance and watts, with the memories' added power included
set table [open $::env(IR_POWER)]
set watts [dict create]
while {[gets $table line] >= 0} {
  lassign [split $line "\t"] name value
  dict set watts $name $value
}
close $table
set loaded 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    incr loaded
  }
}
puts "ir_split: power of $loaded instances"

# FEED POINTS
# The rail's pins become plain wires, and each feed box becomes a pin
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
set feeds [open $::env(IR_SOURCES)]
while {[gets $feeds line] >= 0} {
  lassign $line layer x1 y1 x2 y2
  odb::dbBox_create $pin [$tech findLayer $layer] $x1 $y1 $x2 $y2
}
close $feeds
$pin setPlacementStatus FIRM

analyze_power_grid -net $rail -voltage_file $out.voltage.csv
