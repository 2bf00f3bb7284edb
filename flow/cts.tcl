source $::env(FLOW_DIR)/padding.tcl

# Trunk wires are estimated on M5, where they will run
set_wire_rc -clock -layer M5
