# Metal fill boxes into the routed database, left floating
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Boxes that an ECO takes out, each of which must be found
set stale [dict create]
if {[info exists ::env(STALE_BOXES)]} {
  foreach file $::env(STALE_BOXES) {
    set boxes [open $file]
    while {[gets $boxes line] >= 0} {
      dict set stale $line 1
    }
    close $boxes
  }
}
set taken 0
foreach fill [$block getFills] {
  set rect [$fill getRect]
  set key "[[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
  if {[dict exists $stale $key]} {
    odb::dbFill_destroy $fill
    dict unset stale $key
    incr taken
  }
}
if {[dict size $stale]} {
  error "[dict size $stale] fill boxes to take out are not in the database, such as [lindex [dict keys $stale] 0]"
}
if {$taken} {
  puts "Metal fill: $taken boxes taken out"
}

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
write_db $::env(ODB_OUT)
