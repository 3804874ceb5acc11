# ==============================================================================
# top_fastroute.tcl
# Routing layers and their reserve for global route
# ==============================================================================
# The platform keeps a quarter of every layer's tracks in reserve. The
# vertical layers keep a sixth: on the placed top the cells still over
# capacity in the spine's middle were over by one to five tracks of 27,
# and most vertical nets there cross the band straight (top run 19).
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M7 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
