# ============================================================================
# route_layers.tcl : global-route capacity by layer
# ============================================================================

# The platform reserves a quarter of every layer's capacity (fastroute.tcl),
# which left half of M2 used and M5 and M6 almost empty in the partition, and
# its detailed route was bound by M2. GRT_LAYER_ADJUSTMENTS, pairs of layers
# and adjustments, gives the lower layers less capacity from global routing
# on. The placer ran with the platform's values.
foreach {layers adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
}
