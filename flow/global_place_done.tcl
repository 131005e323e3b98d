# After global placement: clock gates among their registers, lane fences
# off, spare cells and revision pairs placed, scan chains stitched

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

# The buffer unit's control registers (sweep count, commit fields) talk to
# the records, the results and the host at once, and global placement can
# leave them just past the records' faces and channel, the unit's region of
# the floorplan (specification, Floorplan). Each such cell goes to the
# nearest point of that region, 15 um inside its edge, before legalization.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set band_top [expr {[$core yMin] + round($::env(LANE_BAND) * $dbu)}]
set island {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "u_buffer.u_record*" [string map {\\ ""} [$inst getName]]]} {
    set box [$inst getBBox]
    if {$island eq ""} {
      set island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $island x0 y0 x1 y1
      set island [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
}
lassign $island x0 y0 x1 y1
set face [expr {$y0 - $band_top}]
set buffer_region [list [list [expr {$x0 - $face}] [expr {$y0 - $face}] [expr {$x1 + $face}] [expr {$y1 + $face}]] \
  [list [expr {$x0 - $face}] $band_top [$core xMax] [expr {$y0 - $halo}]]]

# The nearest point of the region's boxes, each shrunk by an inset
proc nearest_point {boxes x y inset} {
  set best {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set nx [expr {min(max($x, $bx0 + $inset), $bx1 - $inset)}]
    set ny [expr {min(max($y, $by0 + $inset), $by1 - $inset)}]
    set distance [expr {hypot($nx - $x, $ny - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $nx $ny]
    }
  }
  return $best
}

set pulled 0
set inset [expr {15 * $dbu}]
foreach inst [$block getInsts] {
  if {![string match "u_buffer.*" [$inst getName]] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[lindex [nearest_point $buffer_region $x $y 0] 0] == 0} continue
  lassign [nearest_point $buffer_region $x $y $inset] - nx ny
  $inst setLocation [expr {[$box xMin] + $nx - $x}] [expr {[$box yMin] + $ny - $y}]
  $inst setPlacementStatus PLACED
  incr pulled
}
puts "Buffer unit: $pulled cells pulled into its region"

foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
