# Global routing capacity and layers
# Part of Metal2 to Metal5 is held back for pin access and via stacks, which
# the detailed router needs. The stock figures (0.65, 0.5 and 0.15 above)
# left overflow of up to 3 tracks an edge on Metal2 and Metal4 where the
# detailed router finished clean and global routing put the tightest spot at
# 99% of what it can fill, so less is held back here. The clock trunk and
# the upper tree levels stay on Metal4 and Metal5.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
