# Die and core from the synthesized area
#
# core area = (cell area after the scan swap + macro area) / FLOOR_UTILIZATION.
# The die adds FLOOR_MARGIN on every side for the pins and the outer halos.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set twins [dict create {*}$::env(SCAN_TWINS)]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $twins [$master getName]] && ![string match $::env(SCAN_EXCLUDE) [$inst getName]]} {
    set master [[ord::get_db] findMaster [dict get $twins [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]

  # Tie cells are split later into one per load
  if {[$master getName] in [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]} {
    set net [[lindex [$inst getITerms] end] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL"} {
      set area [expr {$area * max(1, [llength [$net getITerms]] - 1)}]
    }
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_area [expr {($cell_area + $macro_area) / $::env(FLOOR_UTILIZATION)}]
set aspect $::env(FLOOR_ASPECT)
set margin $::env(FLOOR_MARGIN)

# The die, margins included, is the FLOOR_ASPECT rectangle:
# (aspect * h - 2 * margin) * (h - 2 * margin) = core area, solved for h.
set b [expr {2.0 * $margin * ($aspect + 1)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {($b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]

# Round the core out to whole sites and rows
set site_width 0.48
set row_height 3.78
set core_height [expr {ceil(($die_height - 2 * $margin) / $row_height) * $row_height}]
set core_width [expr {ceil(($aspect * $die_height - 2 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# The outline is part of the hand-off, so once released it is held:
# FLOOR_DIE gives it, and the derivation above is only reported
if {[info exists ::env(FLOOR_DIE)] && $::env(FLOOR_DIE) ne ""} {
  puts [format "Floorplan: derived die %.2f x %.2f um, held at FLOOR_DIE" $die_width $die_height]
  lassign $::env(FLOOR_DIE) die_width die_height
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um (aspect %.3f)" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]

# Metal revision ties
# Each revision bit keeps both its tie cells, one of them without a load,
# so dead-logic removal and the split of tie cells must leave them alone.
set revision_ties 0
foreach inst [$block getInsts] {
  if {[regexp {g_revision.*\.u_bit\.u_(high|low)$} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr revision_ties
  }
}
puts "Metal revision: $revision_ties tie cells kept"
