# Signals and clocks stay on Metal2 to Metal5, below the TopMetal grid. Metal2 is crowded by the cells' pins and
# the macros' pin edges, so it gets the largest adjustment. Adjustments of 0.65 and 0.5 on Metal2 and Metal3 left
# the router too little room in the spine, where it sent 330 um nets around 1,000 to 2,000 um detours.
proc set_signal_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment Metal2 0.45
  set_global_routing_layer_adjustment Metal3 0.35
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}
