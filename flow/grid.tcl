# Power grid, with TopMetal2 left to the chip

# The grid leaves out every strap stack that reaches into a macro halo,
# and a stack's TopMetal1 pad reaches 0.75 um from its rail. The first row
# over the records has its rail 0.34 um outside the halo, and without its
# stacks that rail was fed only from its ends, 850 um apart (run 027). The
# halos are narrowed by 1 um while the grid is built, and the grid check
# sets them back.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid_halo [expr {round(($::env(MACRO_HALO) - 1.0) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_destroy [$inst getHalo]
    odb::dbBox_create $inst $grid_halo $grid_halo $grid_halo $grid_halo
  }
}

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails, TopMetal1 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 10.0
# Each rail crossing gets a stack of four cuts a layer, 1.5 um wide, not
# the strap's full 4 um. The full-width pads on Metal2 to Metal4 left 6 of
# about 21 vertical tracks in the global-route cells under every strap,
# where the only global-route overflow of the block sat (runs 024 and 026).
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# SRAM grids
# The SRAMs bring their supplies up on Metal4 stripes that the core grid
# does not reach, so each gets Metal5 straps across them, joined to the
# TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
