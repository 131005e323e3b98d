# Worst setup slack by pipeline stage of the forward transform and each lane
source [file join [file dirname [info script]] timing_setup.tcl]

set limit 1.5

# Stages in data-flow order. Neighbours in a list are the adjacent stages.
set chains {
  transform {
    u_fft.u_stage[0] u_fft.u_stage[1] u_fft.u_twiddle[0]
    u_fft.u_stage[2] u_fft.u_stage[3] u_fft.u_twiddle[1]
    u_fft.u_stage[4] u_fft.u_stage[5] u_fft.u_twiddle[2]
    u_fft.u_stage[6] u_fft.u_stage[7] u_fft.u_twiddle[3]
    u_fft.u_stage[8] u_fft.u_stage[9]
  }
}
set branches {}
set lane_others {}
set lane_count 0
while {[llength [get_cells -quiet "u_lane\\\[$lane_count\\\].u_unit.*"]]} {
  incr lane_count
}
if {$lane_count == 0} {
  puts "FAIL: no lane in $check_db"
  exit 1
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set unit "u_lane\[$lane\].u_unit"
  lappend chains lane$lane [lmap stage {u_sequencer u_window u_inverse u_power u_peak u_centroid} {string cat $unit . $stage}]

  # The gate table is a side branch next to the sequencer that reads it
  lappend branches [list $unit.u_table $unit.u_sequencer]

  # The spectrum port's registers only hold the memory's write address,
  # data and mask, so they belong to the SRAM access
  lappend lane_others $unit.u_spectrum_port $unit.u_spectrum $unit.input
}

# Groups reported for completeness but outside the balance rule
set others [concat {
  u_fft.input u_fft.u_address128 u_fft.u_address256 u_fft.u_address512
  u_fft.u_delay128 u_fft.u_delay256 u_fft.u_delay512 u_fft.bin
} $lane_others]

# Endpoint pins of every group: register and macro inputs other than clocks,
# asynchronous resets and scan pins, which are no stage logic.
set skipped_pins {RESET_B SET_B SCE SCD}
set groups [concat {*}[lmap {name stages} $chains {set stages}] [lmap pair $branches {lindex $pair 0}] $others]
set group_pins [dict create]
foreach group $groups {
  # An instance group ends at a dot, a register group (u_fft.input) at any character
  set tail [lindex [split $group .] end]
  set pattern "[string map {[ \\[ ] \\]} $group][expr {[string match u_* $tail] ? "." : ""}]*"
  set pins {}
  foreach cell [get_cells -quiet $pattern] {
    set storage [expr {[get_property $cell is_memory] || [get_property $cell is_macro]}]
    if {!$storage && !([get_property $cell is_sequential] && ![get_property $cell is_clock_gate])} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock] || [get_property $pin is_register_clock]} continue
      if {[get_property [get_property $pin liberty_port] name] in $skipped_pins} continue
      lappend pins $pin
    }
  }
  dict set group_pins $group $pins
}

# A path is an SRAM access when it starts at a macro's output or ends at a macro pin
proc is_macro_pin {pin} {
  set cell [get_property $pin instance]
  if {$cell eq ""} {
    return 0
  }
  return [expr {[get_property $cell is_memory] || [get_property $cell is_macro]}]
}

proc worst_paths {pins} {
  set logic ""
  set sram ""
  set paths [find_timing_paths -path_delay max -to $pins -sort_by_slack \
    -group_path_count 400 -endpoint_path_count 4 -unique_paths_to_endpoint]
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_pin [expr {[get_property $start is_port] ? "" : $start}]
    if {($start_pin ne "" && [is_macro_pin $start_pin]) || [is_macro_pin $end]} {
      if {$sram eq ""} {
        set sram $path
      }
    } elseif {$logic eq ""} {
      set logic $path
    }
    if {$logic ne "" && $sram ne ""} break
  }
  return [list $logic $sram]
}

proc describe {path} {
  if {$path eq ""} {
    return [list "" "-" ""]
  }
  set slack [get_property $path slack]
  set text [format "%s -> %s" [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  return [list $slack [format "%.3f" $slack] $text]
}

# Worst slack of each group
puts ""
puts [format "%-36s %7s %10s %10s  %s" group pins "logic (ns)" "SRAM (ns)" "worst logic path"]
set logic_slack [dict create]
set failures {}
foreach group $groups {
  set pins [dict get $group_pins $group]
  if {![llength $pins]} {
    lappend failures "group $group has no endpoints in $check_db"
    puts [format "%-36s %7d %10s %10s" $group 0 - -]
    continue
  }
  lassign [worst_paths $pins] logic sram
  lassign [describe $logic] slack logic_text logic_path
  lassign [describe $sram] sram_slack sram_text
  dict set logic_slack $group $slack
  puts [format "%-36s %7d %10s %10s  %s" $group [llength $pins] $logic_text $sram_text $logic_path]
}

# Adjacent stages
set pairs {}
foreach {name stages} $chains {
  for {set index 1} {$index < [llength $stages]} {incr index} {
    lappend pairs [list [lindex $stages [expr {$index - 1}]] [lindex $stages $index]]
  }
}
lappend pairs {*}$branches

puts ""
puts [format "%-36s %-36s %10s" "stage" "next stage" "gap (ns)"]
set worst_gap 0.0
foreach pair $pairs {
  lassign $pair first second
  if {![dict exists $logic_slack $first] || ![dict exists $logic_slack $second]} {
    lappend failures "no slack for the pair $first, $second"
    continue
  }
  set first_slack [dict get $logic_slack $first]
  set second_slack [dict get $logic_slack $second]
  if {$first_slack eq "" || $second_slack eq ""} {
    lappend failures "no logic path into $first or $second"
    continue
  }
  set gap [expr {abs($first_slack - $second_slack)}]
  set worst_gap [expr {max($worst_gap, $gap)}]
  set mark [expr {$gap > $limit ? "  over" : ""}]
  puts [format "%-36s %-36s %10.3f%s" $first $second $gap $mark]
  if {$gap > $limit} {
    lappend failures [format "%s and %s differ by %.3f ns of worst slack (limit %.1f)" $first $second $gap $limit]
  }
}

puts ""
puts [format "stage balance: largest gap between adjacent stages %.3f ns, limit %.1f ns, %s" $worst_gap $limit $check_db]
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "PASS: stage balance"
