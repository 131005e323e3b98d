# After global placement: lane fences off, scan chains stitched
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}
source [file join [file dirname [info script]] scan_stitch.tcl]
