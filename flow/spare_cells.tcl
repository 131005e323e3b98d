# Spare cell clusters and the metal revision's tie pairs, placed after the
# first global placement as fixed instances
#
# A cluster goes to the free row space nearest each point of a grid over
# the core, SPARE_PITCH apart, that lies off the macros, and cells left
# beyond reach get clusters of their own, so that every placed cell lies
# within SPARE_REACH of one. Rows already stop at the macro halos. Gate
# inputs and flip-flop data inputs are tied low and the resets high, with
# no tie cell driving more than SPARE_TIE_FANOUT pins, the kit's fanout
# limit. The flip-flops stay free of dont_touch and join the clk tree and
# the scan chains like any other, so that a later change keeps both.
set block [ord::get_db_block]
set db [ord::get_db]
set ::dbu [$block getDbUnitsPerMicron]
set dbu $::dbu

# Free row space
# Rows of one height that abut form a stack, and a cluster takes two rows
# of a stack over the same span.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
}
set rows [lsort -integer -index 0 $rows]
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::row_height [expr {[lindex $rows 0 4] - [lindex $rows 0 0]}]
set row_height $::row_height

# Spans already taken, as boxes
set ::taken {}

# Parts of row spans that no taken box covers between two heights, each
# with the start of its span, to which sites are counted
proc free_spans {spans bottom top} {
  set result {}
  foreach span $spans {
    lassign $span low high
    set pieces [list [list $low $high]]
    foreach box $::taken {
      lassign $box bx0 by0 bx1 by1
      if {$by1 <= $bottom || $by0 >= $top} continue
      set next {}
      foreach piece $pieces {
        lassign $piece piece_low piece_high
        if {$bx1 <= $piece_low || $bx0 >= $piece_high} {
          lappend next $piece
          continue
        }
        if {$bx0 > $piece_low} {
          lappend next [list $piece_low $bx0]
        }
        if {$bx1 < $piece_high} {
          lappend next [list $bx1 $piece_high]
        }
      }
      set pieces $next
    }
    foreach piece $pieces {
      lappend result [list {*}$piece $low]
    }
  }
  return $result
}

# Row segments by their bottom edge
set ::rows_at [dict create]
foreach row $rows {
  dict lappend ::rows_at [lindex $row 0] $row
}

# The free spot of the given width and number of rows nearest a point:
# returns the left edge and the rows (bottom edge and orientation)
proc free_spot {target_x target_y width height_rows} {
  set best {}
  set best_distance {}
  foreach y [dict keys $::rows_at] {
    if {abs($y - $target_y) > $::search_range} continue
    foreach first [dict get $::rows_at $y] {
      lassign $first - xmin xmax orient top

      # spans common to this row and the ones above it
      set spans [list [list $xmin $xmax]]
      set stack [list [list $y $orient]]
      for {set level 1} {$level < $height_rows && $spans ne ""} {incr level} {
        if {![dict exists $::rows_at $top]} {
          set spans {}
          break
        }
        set next {}
        foreach candidate [dict get $::rows_at $top] {
          foreach span $spans {
            set low [expr {max([lindex $span 0], [lindex $candidate 1])}]
            set high [expr {min([lindex $span 1], [lindex $candidate 2])}]
            if {$high > $low} {
              lappend next [list $low $high]
            }
          }
          set orient [lindex $candidate 3]
        }
        set spans $next
        lappend stack [list $top $orient]
        set top [expr {$top + $::row_height}]
      }

      foreach span [free_spans $spans $y $top] {
        lassign $span low high site_origin
        set x [expr {max($low, min($high - $width, $target_x - $width / 2))}]
        set x [expr {$site_origin + int(ceil(double($x - $site_origin) / $::site_width)) * $::site_width}]
        if {$x + $width > $high} continue
        set distance [expr {hypot($x + $width / 2 - $target_x, ($y + $top) / 2 - $target_y)}]
        if {$best ne "" && $distance >= $best_distance} continue
        set best [list $x $stack $top]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Instances in a row from the left edge, fixed
proc place_row {x y orient names_masters} {
  foreach {name master} $names_masters {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    lappend ::created $inst
  }
  return $x
}

proc microns {value} {
  expr {round($value * $::dbu)}
}
set ::search_range [microns $::env(SPARE_SEARCH)]

# Placement blockages, where no cell may go
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend ::taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A macro's pin face, the rows in front of the edge that holds its pins,
# carries the cells that serve the pins and the most crowded routing of
# its neighbourhood, so no cluster or pair comes within
# SPARE_MACRO_CLEARANCE of the halo there. The kit's SRAMs have their pins
# on the bottom edge, which faces south unturned (R0) and north mirrored
# (MX).
set macro_boxes {}
set clearance [microns [expr {$::env(MACRO_HALO) + $::env(SPARE_MACRO_CLEARANCE)}]]
set halo [microns $::env(MACRO_HALO)]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] in {MX R180}} {
    lappend ::taken [list [expr {[$box xMin] - $halo}] [$box yMax] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $clearance}]]
  } else {
    lappend ::taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $clearance}] [expr {[$box xMax] + $halo}] [$box yMin]]
  }
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# Metal revision pairs
# Each bit's two tie cells abut in one row next to the bit's load, so that
# the bit flips by moving the net's Metal1 stub from one output to the
# other. Synthesis and the floorplan keep both cells.
set pairs 0
foreach low [$block getInsts] {
  set name [$low getName]
  if {![regexp {^(.*g_revision.*\.u_bit)\.u_low$} $name -> prefix]} continue
  set high [$block findInst "$prefix.u_high"]
  set used [expr {[[$low findITerm L_LO] getNet] ne "NULL" ? $low : $high}]
  set net [[$used findITerm [expr {$used eq $low ? "L_LO" : "L_HI"}]] getNet]
  set load_x 0
  set load_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $used} continue
    lassign [[$iterm getInst] getLocation] x y
    incr load_x $x
    incr load_y $y
    incr loads
  }
  if {$loads} {
    set load_x [expr {$load_x / $loads}]
    set load_y [expr {$load_y / $loads}]
  } else {
    lassign [$used getLocation] load_x load_y
  }
  set width [expr {[[$low getMaster] getWidth] + [[$high getMaster] getWidth]}]
  set spot [free_spot $load_x $load_y $width 1]
  if {$spot eq ""} {
    error "no free row space for the metal revision pair $prefix"
  }
  lassign $spot x stack
  lassign [lindex $stack 0] y orient
  foreach inst [list $high $low] {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  lappend ::taken [list [lindex $spot 0] $y $x [expr {$y + $row_height}]]
  incr pairs
}
puts "Metal revision: $pairs tie pairs placed beside their loads"

# Cluster contents
set mix $::env(SPARE_MIX)
set tie_fanout $::env(SPARE_TIE_FANOUT)
set low_pins 0
set high_pins 0
foreach {master count} $mix {
  set inputs 0
  foreach mterm [[$db findMaster $master] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND CLOCK}} {
      if {[$mterm getName] eq "RESET_B"} {
        incr high_pins $count
      } elseif {[$mterm getName] ni {SCD SCE}} {
        incr inputs
      }
    }
  }
  incr low_pins [expr {$inputs * $count}]
}
set low_ties [expr {($low_pins + $tie_fanout - 1) / $tie_fanout}]
set high_ties [expr {($high_pins + $tie_fanout - 1) / $tie_fanout}]

# Cluster cells, split into rows of about SPARE_ROW_WIDTH
set cells {}
foreach {master count} $mix {
  for {set index 0} {$index < $count} {incr index} {
    lappend cells $master
  }
}
for {set index 0} {$index < $low_ties} {incr index} {
  lappend cells sg13g2_tielo
}
for {set index 0} {$index < $high_ties} {incr index} {
  lappend cells sg13g2_tiehi
}
set row_width [microns $::env(SPARE_ROW_WIDTH)]
set ::lines {}
set line {}
set line_width 0
set ::widest 0
foreach master $cells {
  set width [[$db findMaster $master] getWidth]
  if {$line_width + $width > $row_width && $line ne ""} {
    lappend ::lines $line
    set ::widest [expr {max($::widest, $line_width)}]
    set line {}
    set line_width 0
  }
  lappend line $master
  incr line_width $width
}
lappend ::lines $line
set ::widest [expr {max($::widest, $line_width)}]
set cluster_area 0
foreach master $cells {
  set master [$db findMaster $master]
  set cluster_area [expr {$cluster_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set ::clock_net [[$block findBTerm clk] getNet]
set ::scan_enable [[$block findBTerm scan_en] getNet]
set ::tie_fanout $tie_fanout
set ::centres {}

# One cluster at the free spot nearest a point: its centre, or nothing
proc add_cluster {target_x target_y} {
  set block [ord::get_db_block]
  set spot [free_spot $target_x $target_y $::widest [llength $::lines]]
  if {$spot eq ""} {
    puts "Spare cells: no free row space near ([expr {$target_x / $::dbu}], [expr {$target_y / $::dbu}]) um"
    return ""
  }
  lassign $spot x stack top
  set name "spare_[llength $::centres]"
  set ::created {}
  set counters [dict create]
  foreach line $::lines level $stack {
    lassign $level y orient
    set names_masters {}
    foreach master $line {
      set kind [string map {sg13g2_ ""} $master]
      dict incr counters $kind
      lappend names_masters "${name}_${kind}_[dict get $counters $kind]" $master
    }
    place_row $x $y $orient $names_masters
  }
  lappend ::taken [list $x [lindex $stack 0 0] [expr {$x + $::widest}] $top]

  # ties, then every input on them
  set low_nets {}
  set high_nets {}
  foreach inst $::created {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_tielo"} {
      set net [odb::dbNet_create $block "[$inst getName]_net"]
      [$inst findITerm L_LO] connect $net
      lappend low_nets $net
    } elseif {$master eq "sg13g2_tiehi"} {
      set net [odb::dbNet_create $block "[$inst getName]_net"]
      [$inst findITerm L_HI] connect $net
      lappend high_nets $net
    }
  }
  set low_used 0
  set high_used 0
  foreach inst $::created {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
      switch -- [$mterm getName] {
        CLK { $iterm connect $::clock_net }
        SCE { $iterm connect $::scan_enable }
        SCD { }
        RESET_B {
          $iterm connect [lindex $high_nets [expr {$high_used / $::tie_fanout}]]
          incr high_used
        }
        default {
          $iterm connect [lindex $low_nets [expr {$low_used / $::tie_fanout}]]
          incr low_used
        }
      }
    }
    if {[$inst findITerm SCD] ne "NULL"} {
      [$inst findITerm Q] connect [odb::dbNet_create $block "[$inst getName]_q"]
    } else {
      $inst setDoNotTouch 1
    }
  }
  set centre [list [expr {$x + $::widest / 2}] [expr {([lindex $stack 0 0] + $top) / 2}]]
  lappend ::centres $centre
  return $centre
}

# A cluster at the middle of each grid cell over the core, unless that
# lies on a macro or its halo
set core [$block getCoreArea]
set pitch [microns $::env(SPARE_PITCH)]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set grid_rows [expr {int(ceil(double([$core dy]) / $pitch))}]
for {set row_index 0} {$row_index < $grid_rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ($column * 2 + 1) * [$core dx] / (2 * $columns)}]
    set y [expr {[$core yMin] + ($row_index * 2 + 1) * [$core dy] / (2 * $grid_rows)}]
    set on_macro 0
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set on_macro 1
      }
    }
    if {!$on_macro} {
      add_cluster $x $y
    }
  }
}
set grid_clusters [llength $::centres]
set grid_points [expr {$columns * $grid_rows}]

# Cells out of reach, where a grid point fell on a macro and its cluster
# went aside, get a cluster of their own, the farthest first. Legalization
# and repair move cells after this, so the reach here is SPARE_REACH_MARGIN
# short of the limit. Cells that global placement left in a macro's halo,
# where no row runs, are judged only once legalized.
set reach [microns [expr {$::env(SPARE_REACH) - $::env(SPARE_REACH_MARGIN)}]]
proc on_rows {x y} {
  set first [lindex [dict keys $::rows_at] 0]
  set level [expr {$first + (($y - $first) / $::row_height) * $::row_height}]
  if {![dict exists $::rows_at $level]} {
    return 0
  }
  foreach row [dict get $::rows_at $level] {
    if {$x >= [lindex $row 1] && $x < [lindex $row 2]} {
      return 1
    }
  }
  return 0
}
proc nearest_cluster {x y} {
  set nearest {}
  foreach centre $::centres {
    set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}
set cell_area 0
set uncovered {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lassign [$inst getLocation] x y
  if {![on_rows $x $y]} continue
  set distance [nearest_cluster $x $y]
  if {$distance > $reach} {
    lappend uncovered [list $distance $x $y [$inst getName]]
  }
}
set failed {}
while {$uncovered ne ""} {
  set uncovered [lsort -real -decreasing -index 0 $uncovered]
  lassign [lindex $uncovered 0] distance x y name
  set centre [add_cluster $x $y]
  if {$centre eq "" || hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) > $reach} {
    lappend failed $name
    set uncovered [lrange $uncovered 1 end]
    continue
  }
  puts [format "Spare cells: cluster added at (%.1f, %.1f) um for %s, %.1f um from the grid's clusters" \
    [expr {[lindex $centre 0] / $dbu}] [expr {[lindex $centre 1] / $dbu}] $name [expr {$distance / $dbu}]]
  set left {}
  foreach cell $uncovered {
    lassign $cell distance x y name
    set distance [expr {min($distance, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
    if {$distance > $reach} {
      lappend left [list $distance $x $y $name]
    }
  }
  set uncovered $left
}

# Reach and share of the cell area
set farthest 0
set farthest_name ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {![on_rows $x $y]} continue
  set distance [nearest_cluster $x $y]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_name [$inst getName]
  }
}
set clusters [llength $::centres]
set spare_area [expr {$clusters * $cluster_area}]
puts [format "Spare cells: %d clusters (%d of the %d x %d grid's points off the macros), %d cells each (%d low and %d high ties), %d cells, %.0f um2, %.2f%% of the cell area (%.0f um2)" \
  $clusters $grid_clusters $columns $grid_rows [llength $cells] $low_ties $high_ties [expr {$clusters * [llength $cells]}] $spare_area \
  [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts [format "Spare cells: farthest cell on the rows %.1f um from a cluster (%s), limit %s um" \
  [expr {$farthest / $dbu}] $farthest_name [expr {$reach / $dbu}]]
if {$failed ne "" || $farthest > $reach} {
  error "[llength $failed] cells found no cluster within reach, and a placed cell lies [expr {$farthest / $dbu}] um from the nearest one"
}
