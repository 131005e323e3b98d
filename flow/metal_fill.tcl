# Metal fill of the routed block, Metal1 to TopMetal1, left floating
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Fill by the block's rules over the whole die. The rules file lists no
# TopMetal2 shape, since that layer is the chip's.
density_fill -rules $::env(METAL_FILL_RULES) \
  -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Fill by layer, in buckets of 10 um
set bucket [expr {10 * $dbu}]
set buckets [dict create]
foreach fill [$block getFills] {
  set rect [$fill getRect]
  set layer [[$fill getTechLayer] getName]
  for {set x [expr {[$rect xMin] / $bucket}]} {$x <= [$rect xMax] / $bucket} {incr x} {
    for {set y [expr {[$rect yMin] / $bucket}]} {$y <= [$rect yMax] / $bucket} {incr y} {
      dict lappend buckets $layer,$x,$y $fill
    }
  }
}

# Clock wires keep fill at FILL_CLOCK_SPACE, more than the rules' spacing,
# because fill beside the tree adds straight to the insertion delay
set space [expr {round($::env(FILL_CLOCK_SPACE) * $dbu)}]
set removed [dict create]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set layer [[$shape getTechLayer] getName]
    set left [expr {[$shape xMin] - $space}]
    set bottom [expr {[$shape yMin] - $space}]
    set right [expr {[$shape xMax] + $space}]
    set top [expr {[$shape yMax] + $space}]
    for {set x [expr {$left / $bucket}]} {$x <= $right / $bucket} {incr x} {
      for {set y [expr {$bottom / $bucket}]} {$y <= $top / $bucket} {incr y} {
        if {![dict exists $buckets $layer,$x,$y]} continue
        foreach fill [dict get $buckets $layer,$x,$y] {
          set rect [$fill getRect]
          if {[$rect xMin] < $right && [$rect xMax] > $left && [$rect yMin] < $top && [$rect yMax] > $bottom} {
            dict set removed $fill 1
          }
        }
      }
    }
  }
}
foreach fill [dict keys $removed] {
  odb::dbFill_destroy $fill
}

# Count and area by layer
set counts [dict create]
set areas [dict create]
foreach fill [$block getFills] {
  set rect [$fill getRect]
  set layer [[$fill getTechLayer] getName]
  dict incr counts $layer
  if {![dict exists $areas $layer]} {
    dict set areas $layer 0.0
  }
  dict set areas $layer [expr {[dict get $areas $layer] + double([$rect dx]) * [$rect dy] / ($dbu * $dbu)}]
}
set die_area [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]
foreach layer [dict keys $counts] {
  puts [format "Metal fill %-9s %8d shapes %10.0f um2 (%.1f%% of the die)" $layer [dict get $counts $layer] \
    [dict get $areas $layer] [expr {100.0 * [dict get $areas $layer] / $die_area}]]
}
puts "Metal fill: [dict size $removed] shapes taken out beside clock wires"
if {[dict exists $counts TopMetal2]} {
  error "metal fill on TopMetal2, which the chip owns"
}

write_db $::env(ODB_OUT)
