set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Crowding Metal2 slows detailed routing most, so global routing keeps room there.
set upper_layers {Metal4 Metal5}
if {$::env(MAX_ROUTING_LAYER) eq "TopMetal1"} {
  lappend upper_layers TopMetal1
}
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
foreach layer $upper_layers {
  set_global_routing_layer_adjustment $layer 0.15
}
