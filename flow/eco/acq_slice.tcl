# Slice settings of the kit-update ECO
# The same constraints, routing layers and global-route adjustments as the slice's routing stage.

proc read_level_constraints {} {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

proc set_level_routing {} {
  global top_routing_layer
  set_routing_layers -signal Metal2-$top_routing_layer -clock Metal2-$top_routing_layer
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-$top_routing_layer 0.15
}

proc set_level_aim {} {
  layout_aim
}

proc check_level {file} {
}

set eco_top_routing_layer $top_routing_layer
