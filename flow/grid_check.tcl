# Macro halos back to their full width after the grid
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_destroy [$inst getHalo]
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# Every supply net must be one connected grid from its pins to every cell
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Rail feeds
# Each row's rails must meet a stack down from the straps at least every
# RAIL_FEED_LIMIT um. A rail fed only from its far ends still passes the
# connectivity check above.
set limit [expr {$::env(RAIL_FEED_LIMIT) * $dbu}]

set feeds [dict create]
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "Metal1"} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend feeds $y [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}

set starved 0
set worst 0
foreach row [$block getRows] {
  set bounds [$row getBBox]
  foreach y [list [$bounds yMin] [$bounds yMax]] {
    set points [list [$bounds xMin]]
    if {[dict exists $feeds $y]} {
      foreach x [lsort -integer [dict get $feeds $y]] {
        if {$x >= [$bounds xMin] && $x <= [$bounds xMax]} {
          lappend points $x
        }
      }
    }
    lappend points [$bounds xMax]
    set gap 0
    foreach left [lrange $points 0 end-1] right [lrange $points 1 end] {
      set gap [expr {max($gap, $right - $left)}]
    }
    set worst [expr {max($worst, $gap)}]
    if {$gap > $limit} {
      incr starved
      puts "rail at y [expr {$y / double($dbu)}] in [$row getName]: [expr {$gap / double($dbu)}] um without a feed"
    }
  }
}
puts "Rail feeds: largest gap [expr {$worst / double($dbu)}] um over [llength [$block getRows]] rows, limit $::env(RAIL_FEED_LIMIT) um"
if {$starved > 0} {
  error "$starved row rails go more than $::env(RAIL_FEED_LIMIT) um without a feed from the straps"
}
