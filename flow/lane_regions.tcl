# Lane fences for global placement
#
# Each lane's cells are held in the band above its spectrum memory, lanes
# side by side as their memories stand, with the host bridge's corner of
# the pin gap left out. The fences guide global placement only and are
# taken away after it (global_place_done.tcl), so that repair and hold
# buffers are placed freely.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set band_top [expr {[$core yMin] + round($::env(LANE_BAND) * $dbu)}]

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_lane\\?\[(\d+)\\?\]\.u_unit\.u_spectrum\.u_macro$} [$inst getName] -> lane]} {
    dict set memories $lane [$inst getBBox]
  }
}
set south_lanes [expr {min([dict size $memories], 3)}]
if {$south_lanes < 3} {
  puts "Lane fences: none for [dict size $memories] lanes"
  return
}

# Borders between neighbouring lanes: half way between lanes 0 and 1, and
# east of the pin gap for lanes 1 and 2, since the host bridge's corner and
# the gap take part of lane 1's width. Above the host bridge's corner lane 1
# reaches LANE_BORDER_SHIFT past the gap, and lane 2 starts there. Beside
# the memories, lane 2 starts at the gap. A strip along the east edge is left
# to the results unit, so that lane 2 stays over its memory.
set gap_left [expr {[[dict get $memories 1] xMax] + $halo}]
set gap_right [expr {[[dict get $memories 2] xMin] - $halo}]
set host_top [expr {[[dict get $memories 1] yMax] + $halo}]
set borders [list [$core xMin] \
  [expr {([[dict get $memories 0] xMax] + [[dict get $memories 1] xMin]) / 2}] \
  [expr {$gap_right + round($::env(LANE_BORDER_SHIFT) * $dbu)}] \
  [expr {[$core xMax] - round($::env(LANE_EAST_ROOM) * $dbu)}]]
set boxes [dict create \
  0 [list [list [lindex $borders 0] [$core yMin] [lindex $borders 1] $band_top]] \
  1 [list [list [lindex $borders 1] [$core yMin] $gap_left $band_top] \
          [list $gap_left $host_top [lindex $borders 2] $band_top]] \
  2 [list [list $gap_right [$core yMin] [lindex $borders 3] $host_top] \
          [list [lindex $borders 2] $host_top [lindex $borders 3] $band_top]]]

for {set lane 0} {$lane < $south_lanes} {incr lane} {
  set region [odb::dbRegion_create $block lane$lane]
  $region setRegionType EXCLUSIVE
  foreach box [dict get $boxes $lane] {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region lane$lane]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "u_lane?$lane?.*" [string map {\\ ""} [$inst getName]]] && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr count
    }
  }
  puts [format "Lane fence %d: %d cells in %s um" $lane $count \
    [join [lmap box [dict get $boxes $lane] {format "(%s)" [join [lmap value $box {format %.1f [expr {$value / double($dbu)}]}] " "]}] " "]]
}

# The east strip holds the results unit alone. Left open, it took a whole
# transform twiddle multiplier away from its stage in one layout, and that
# gated tree then set every clock's insertion (run 031).
set region [odb::dbRegion_create $block results]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [lindex $borders 3] [$core yMin] [$core xMax] $band_top
set group [odb::dbGroup_create $region results]
set count 0
foreach inst [$block getInsts] {
  if {[string match "u_results.*" [$inst getName]]} {
    $group addInst $inst
    incr count
  }
}
puts [format "Results fence: %d cells in (%.1f %.1f %.1f %.1f) um" $count \
  [expr {[lindex $borders 3] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {$band_top / double($dbu)}]]
