# Global routing capacity and layers
# Metal2 and Metal3 give up most of their capacity to pin access and to the
# lower stacks of vias, which the detailed router then needs. The clock
# trunk and the upper tree levels stay on Metal4 and Metal5.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
