source $::env(FLOW_DIR)/spares.tcl
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
