# Per-net layer range, kept by global and detailed routing and by repairs
proc keep_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Timing repair on extracted parasitics, with incremental routing
proc repair_routed {args} {
  repair_routed_timing {*}$args
}
