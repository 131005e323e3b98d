# Rows stop at the macro halos, so no cell lands in a keep-out. Above and
# below, the cut goes 2 um further, because a rail right on the halo edge
# misses the TopMetal1 straps, which end there.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y [expr {$::env(MACRO_HALO) + 2.0}]
