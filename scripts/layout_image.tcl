set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach library {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/$library.lef
}
read_def $::env(DEF_FILE)

# Signal nets are drawn only where IMAGE_NETS is set, and IMAGE_AREA (um)
# zooms in
set signal_nets [expr {[info exists ::env(IMAGE_NETS)] ? "true" : "false"}]
set options {}
foreach {control value} [list "Nets/*" $signal_nets "Nets/Power" false "Nets/Ground" false "Misc/Regions" true "Instances/*" true "Blockages/*" false "Instances/Physical/*" false] {
  lappend options [list $control $value]
}
set image_args {}
foreach option $options {
  lappend image_args -display_option $option
}
if {[info exists ::env(IMAGE_AREA)]} {
  lappend image_args -area $::env(IMAGE_AREA)
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$image_args $::env(IMAGE_FILE)
