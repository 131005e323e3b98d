# Metal fill boxes into the routed database, left floating
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set counts [dict create]
set areas [dict create]
foreach file $::env(FILL_BOXES) {
  set boxes [open $file]
  while {[gets $boxes line] >= 0} {
    lassign $line name left bottom right top
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || $name eq "TopMetal2"} {
      error "fill box on $name in $file"
    }
    if {$left < [$die xMin] || $bottom < [$die yMin] || $right > [$die xMax] || $top > [$die yMax]} {
      error "fill box $line outside the die"
    }
    odb::dbFill_create $block 0 0 $layer $left $bottom $right $top
    dict incr counts $name
    if {![dict exists $areas $name]} {
      dict set areas $name 0.0
    }
    dict set areas $name [expr {[dict get $areas $name] + double($right - $left) * ($top - $bottom) / ($dbu * $dbu)}]
  }
  close $boxes
}

set die_area [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]
foreach name [lsort [dict keys $counts]] {
  puts [format "Metal fill %-9s %8d boxes %10.0f um2 (%.1f%% of the die)" $name [dict get $counts $name] \
    [dict get $areas $name] [expr {100.0 * [dict get $areas $name] / $die_area}]]
}
# Activ fill cells, fixed where the fill script found room
read_lef $::env(ACTIV_FILL_LEF)
set lef [open $::env(ACTIV_FILL_LEF)]
regexp -line {^MACRO (\S+)} [read $lef] -> cell
close $lef
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
  error "no master $cell in $::env(ACTIV_FILL_LEF)"
}
set sites [open $::env(ACTIV_FILL_SITES)]
set count 0
while {[gets $sites line] >= 0} {
  lassign $line x y
  set inst [odb::dbInst_create $block $master activ_fill_$count]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "Activ fill cell at $x $y outside the die"
  }
  incr count
}
close $sites
set area [expr {$count * double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
puts [format "Activ fill %8d cells %10.0f um2 (%.2f%% of the die)" $count $area [expr {100.0 * $area / $die_area}]]

write_db $::env(ODB_OUT)
