# Metal-only ECO on the routed base database, run by laypnr: the netlist
# edits on spare cells, the touched nets routed again, and fill taken out
# round them for the fill stage to put back
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_DIR)/routing_layers.tcl

# Cells before the edits, to prove that none is added, removed, resized or moved
proc cell_list {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return $cells
}
set cells_before [cell_list]

# Edits
set ::touched [dict create]
proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  dict set ::touched $name 1
  return $net
}
proc eco_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $inst_name/$pin"
  }
  return $iterm
}
proc eco_disconnect {inst_name pin} {
  set iterm [eco_iterm $inst_name $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
  $iterm disconnect
}

# A spare's signal inputs leave their ties; clock and scan pins stay
proc eco_free {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getName] in {CLK SCD SCE}} continue
    eco_disconnect $inst_name [$mterm getName]
  }
}
proc eco_connect {inst_name pin net_name} {
  set iterm [eco_iterm $inst_name $pin]
  if {[$iterm getNet] ne "NULL"} {
    eco_disconnect $inst_name $pin
  }
  $iterm connect [eco_net $net_name]
}

# A revision bit's loads move to the other tie cell's net, and the tie cell
# that drove them keeps its own net, so it stays in every view
proc eco_move_loads {from to} {
  set block [ord::get_db_block]
  set source [$block findNet $from]
  set target [eco_net $to]
  dict set ::touched $from 1
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $target
  }
}

global_route -start_incremental -allow_congestion
source $::env(PATCH_TCL)
set rerouted 0
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  $net setDoNotTouch 0
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental -allow_congestion

# Fill out of the windows that the touched nets' guides cover, one gcell
# round each
set margin [expr {round(5.0 * $dbu)}]
set windows {}
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set window_file [open $::env(WINDOWS_OUT) w]
foreach window $windows {
  puts $window_file $window
}
close $window_file
# Windows by buckets of 50 um, so each fill box meets only its neighbours.
# A window also joins the buckets 20 um left of and below it, where a fill
# box that reaches into it can start.
set bucket [expr {50 * $dbu}]
set reach [expr {20 * $dbu}]
set buckets [dict create]
foreach window $windows {
  lassign $window x0 y0 x1 y1
  set x0 [expr {max(0, $x0 - $reach)}]
  set y0 [expr {max(0, $y0 - $reach)}]
  for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
    for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
      dict lappend buckets "$i,$j" $window
    }
  }
}
set taken 0
set kept 0
foreach fill [$block getFills] {
  set rect [$fill getRect]
  set key "[expr {[$rect xMin] / $bucket}],[expr {[$rect yMin] / $bucket}]"
  set inside 0
  if {[dict exists $buckets $key]} {
    foreach window [dict get $buckets $key] {
      lassign $window x0 y0 x1 y1
      if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
        set inside 1
        break
      }
    }
  }
  if {$inside} {
    odb::dbFill_destroy $fill
    incr taken
  } else {
    incr kept
  }
}
puts "ECO: [dict size $::touched] nets touched, $rerouted routed again, $taken fill boxes taken out of [llength $windows] windows, $kept kept"

# The router's own passes can diverge on a routed die, so a few passes are
# followed by the layout tool's marker repair, which works in small windows
detailed_route -droute_end_iter 3 -bridge_antennas -no_timing -verbose 1 -output_drc $::env(DRC_REPORT)
set markers [finish_route]
set round 1
while {$markers > 0 && $round < 4} {
  puts "ECO: marker repair round $round, $markers markers left"
  set markers [finish_route]
  incr round
}
puts "ECO: $markers routing markers after marker repair"
detailed_route -droute_end_iter 1 -bridge_antennas -no_timing -output_drc $::env(DRC_REPORT)
set markers [finish_route]
set opens [check_wiring]
puts "ECO: $markers routing markers and $opens wiring faults after the last pass"
set antennas [check_antennas]
puts "ECO: antenna check, $antennas nets in violation"

# Cells as they were
set cells_after [cell_list]
set added 0
set removed 0
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell} {
    incr added
    puts "ECO: cell changed or added: $name $cell"
  }
}
dict for {name cell} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $cell} {
    incr removed
  }
}
puts "ECO: cells added, moved or resized $added, removed or changed $removed"
if {$added || $removed || $markers || $opens || $antennas} {
  error "ECO: the routed change is not clean"
}
write_db $::env(ODB_OUT)
