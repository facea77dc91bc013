# ==============================================================================
# pre_global_route.tcl -- supplies of cells added by the clock tree, and the
# global router's layer adjustments
# ==============================================================================

global_connect

# The placer reads fastroute.tcl's adjustments. At the global-route stage
# Metal3 and the layers from Metal4 up give back a little of that reserve:
# with 0.5 and 0.15 the first global route of run 14 ended with 5 gcells
# one track over their capacity of 20 (1 on Metal3, 4 on Metal5; GRT-0116),
# and the router asked for 0.12 above Metal3 (GRT-0704).
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.12
