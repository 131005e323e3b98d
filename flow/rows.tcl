# Rows stop at the macro halos, so no cell lands in a keep-out
#
# Above and below a macro the cut goes 2 um past the halo. The grid leaves
# out every strap stack that reaches into a halo, and a stack's TopMetal1
# pad reaches 0.75 um from its rail, so a rail closer to the halo than that
# is fed only from its far ends (the first row over the records, run 027,
# 11.8 mV on VSS). cut_rows takes an instance's own halo over
# -halo_width_y, so each macro's halo is widened for the cut and set back
# afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set row_margin [expr {round(($::env(MACRO_HALO) + 2.0) * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  odb::dbBox_destroy [$inst getHalo]
  odb::dbBox_create $inst $halo $row_margin $halo $row_margin
}
cut_rows
foreach inst $macros {
  odb::dbBox_destroy [$inst getHalo]
  odb::dbBox_create $inst $halo $halo $halo $halo
}
