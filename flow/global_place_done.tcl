# After global placement: clock gates among their registers, lane fences
# off, scan chains stitched

# Each clock gate goes to the centre of the registers that it clocks. Left
# where the enable logic pulled it, a gate at the corner of its lane's
# fence gave that tree 0.6 ns more insertion (run 031).
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell eq "" || ![get_property $cell is_clock_gate]} continue
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach sink [[$iterm getNet] getITerms] {
      if {![$sink isInputSignal]} continue
      set box [[$sink getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr sinks
    }
  }
  if {$sinks == 0} continue
  $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "Clock gates placed among their registers: $moved"

foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
source [file join [file dirname [info script]] scan_stitch.tcl]
