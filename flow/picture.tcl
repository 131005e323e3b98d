# Picture of a layout from its DEF, without the supply grid or the metal fill
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_IN)
foreach fill [[ord::get_db_block] getFills] {
  odb::dbFill_destroy $fill
}
save_image -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 900}] -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Layers/TopMetal1 false} $::env(IMAGE)
