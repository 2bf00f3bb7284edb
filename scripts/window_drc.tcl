# The router's rule check of the ECO window on the spliced DEF, in which
# every net is an ordinary routed net again
read_lef $::env(LAYOUT_TECH_LEF)
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
drt::check_drc -box $::env(LAYOUT_DRC_BOX) -output_file $::env(LAYOUT_DRC_FILE)
