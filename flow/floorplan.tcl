set plan $::env(RESULTS_DIR)/floorplan_plan.tcl
exec python3 $::env(PROJECT_DIR)/scripts/floorplan.py \
  --netlist $::env(RESULTS_DIR)/1_2_yosys.v \
  --rtl {*}$::env(FLOORPLAN_RTL) \
  --out $plan >@ stdout 2>@ stderr
source $plan
