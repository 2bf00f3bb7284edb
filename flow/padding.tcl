source $::env(FLOW_DIR)/generated/yield_rules.tcl

set db [ord::get_db]
set masters {}
foreach name $yield_padded_masters {
  if {[$db findMaster $name] != "NULL"} {
    lappend masters $name
  }
}
set_placement_padding -masters $masters -left 1 -right 1
