# Long wires after the placement repair
#
# A net longer than LONG_WIRE_LIMIT gets buffers along its route. Such nets
# lose the most to the metal fill, which sign-off's extraction does not
# read: an 874 um net from a two-size inverter and the 284 um net after it
# took 0.31 ns of one interpolator path when the fill was taken as grounded
# metal (run 041).
repair_design -max_wire_length $::env(LONG_WIRE_LIMIT) -slew_margin $::env(SLEW_MARGIN)
