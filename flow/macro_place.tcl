# Macro placement
#
# The SRAMs are never turned: a turned macro would put its Metal2 pins on a
# vertical edge and its Metal4 supply stripes parallel to the Metal5 straps.
# R0 faces the pins south and MX faces them north.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_middle [expr {($core_bottom + $core_top) / 2}]
set halo $::env(MACRO_HALO)

# Macros by master, then by the unit that holds them
set records {}
set delays {}
set spectra {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {u_record\[(\d+)\]} $name -> index]} {
    dict set records $index $inst
  } elseif {[regexp {u_fft\.u_delay(\d+)} $name -> length]} {
    dict set delays $length $inst
  } elseif {[regexp {u_lane\[(\d+)\]} $name -> lane]} {
    dict set spectra $lane $inst
  } else {
    error "macro [$inst getName] of [[$inst getMaster] getName] has no planned place"
  }
}
puts "Macros: [dict size $records] records, [dict size $delays] delays, [dict size $spectra] spectra"

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Lower-left corners go down onto the site and row grid of the core
proc place {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set left [expr {[$core xMin] / double($dbu)}]
  set bottom [expr {[$core yMin] / double($dbu)}]
  set x [expr {$left + floor(($x - $left) / 0.48 + 1e-6) * 0.48}]
  set y [expr {$bottom + floor(($y - $bottom) / 3.78 + 1e-6) * 3.78}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts [format "  %-45s %-3s %8.2f %8.2f" [$inst getName] $orientation $x $y]
}

# North edge, west to east, pins south, with the halos touching
set widths 0.0
foreach length {128 256 512} {
  set widths [expr {$widths + [lindex [macro_size [dict get $delays $length]] 0]}]
}
set x [expr {($core_left + $core_right - $widths - 4 * $halo) / 2}]
foreach length {128 256 512} {
  set inst [dict get $delays $length]
  lassign [macro_size $inst] width height
  place $inst $x [expr {$core_top - $height}] R0
  set x [expr {$x + $width + 2 * $halo}]
}

# Records island, back to back west of centre, on top of the lanes' band,
# record 0 above facing north. With three lanes the lanes' logic fills the
# south band above the spectrum memories, so the island stands above it,
# with a channel of rows for the read registers under record 1's pins.
lassign [macro_size [dict get $records 0]] width height
set x [expr {$core_left + ($core_right - $core_left) * 0.18}]
set island_bottom [expr {$core_middle - $halo - $height}]
if {[dict size $spectra] >= 3} {
  set island_bottom [expr {$core_bottom + $::env(LANE_BAND) + $::env(RECORD_CHANNEL) + $halo}]
}
place [dict get $records 1] $x $island_bottom R0
place [dict get $records 0] $x [expr {$island_bottom + $height + 2 * $halo}] MX

# South edge, pins north. The pin gap is centred on the clock pin. Of the
# first three lanes the last stands east of the gap, next to the results,
# and the others west of it, so one lane has its memory east of the gap.
lassign [macro_size [dict get $spectra 0]] width height
set die_middle [expr {[[$block getDieArea] xCenter] / double($dbu)}]
set south_lanes [expr {min([dict size $spectra], 3)}]
set west_lanes [expr {$south_lanes - 1}]
set gap_left [expr {max($core_left + $west_lanes * ($width + 2 * $halo), $die_middle + $::env(CLOCK_PIN_OFFSET) - $::env(PIN_GAP) / 2.0)}]
set gap_right [expr {$gap_left + $::env(PIN_GAP)}]
for {set lane 0} {$lane < $west_lanes} {incr lane} {
  place [dict get $spectra $lane] [expr {$gap_left - ($west_lanes - $lane) * ($width + 2 * $halo) + $halo}] $core_bottom MX
}
place [dict get $spectra $west_lanes] [expr {$gap_right + $halo}] $core_bottom MX

# A fourth lane stands alone in the east centre, facing south
if {[dict exists $spectra 3]} {
  place [dict get $spectra 3] [expr {$core_right - $width}] [expr {$core_middle - $height / 2}] R0
}
