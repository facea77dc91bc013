# ==============================================================================
# fastroute.tcl -- global routing layers and capacity adjustments
# ==============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Crowding Metal2 slows detailed routing most, so the lower layers keep
# more capacity in reserve than the stock flat adjustment.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
