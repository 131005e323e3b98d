# Global routing capacity and layers
# Part of Metal2 to Metal5 is held back for pin access and via stacks. The
# stock figures (0.65, 0.5 and 0.15 above) keep the detailed router fast on
# crowded layouts. Here the tracks lie on the cells' own grid, and with the
# smaller figures below the detailed router ends clean in five passes and
# about 10 s, so only these are held back. Global routing must still end
# without overflow at them, which the route check holds. The clock trunk
# and the upper tree levels stay on Metal4 and Metal5.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# The layers are named here, because the clock stage sources this file
# too, where the flow's layer variables are not set
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
