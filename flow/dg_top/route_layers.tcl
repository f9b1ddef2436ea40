set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The partition's adjustments left the top 14,000 tracks short at global route, in the gap
# between the partition rows and at the south end of the channel. The top's rows are sparse, so
# it keeps less room on Metal2 and Metal3.
foreach layer {Metal2 Metal3} {
  set_global_routing_layer_adjustment $layer 0.3
}
foreach layer {Metal4 Metal5 TopMetal1} {
  set_global_routing_layer_adjustment $layer 0.1
}
