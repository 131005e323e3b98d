# Picture of a layout from its DEF
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_IN)
save_image -width 1200 $::env(IMAGE)
