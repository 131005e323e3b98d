# Rows stop at the macro halos, so no cell lands in a keep-out. cut_rows
# takes each macro's own halo, whatever widths it is given.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
