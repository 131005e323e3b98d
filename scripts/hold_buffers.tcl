# Hold buffers of a layout, traced to the registers and clock trees at both ends

proc check_fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {CHECK_DB CHECK_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_fail "$name is not set"
  }
}
set check_db $::env(CHECK_DB)
set libs [expr {[info exists ::env(CHECK_LIBS)] ? $::env(CHECK_LIBS) : ""}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set sample_pairs [expr {[info exists ::env(HOLD_SAMPLE_PAIRS)] ? $::env(HOLD_SAMPLE_PAIRS) : 10}]
set sample_size [expr {[info exists ::env(HOLD_SAMPLE_SIZE)] ? $::env(HOLD_SAMPLE_SIZE) : 5}]
foreach file [list $check_db {*}$libs {*}$spef] {
  if {![file readable $file]} {
    check_fail "cannot read $file"
  }
}

# Libraries and layout
foreach lib $libs {
  read_liberty $lib
}
if {[file extension $check_db] eq ".def"} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $check_db
} else {
  read_db $check_db
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell roles
proc plain_name {name} {
  string map {\\ {}} $name
}

proc role {inst} {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match *lgcp* $cell]} {
    return gate
  }
  if {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
    return buffer
  }
  if {([$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL") \
        && ([$inst findITerm Q] ne "NULL" || [$inst findITerm Q_N] ne "NULL")} {
    return register
  }
  return logic
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Unit of an instance: its first level, and the stage or multiplier within
# the transform
proc unit_of {name} {
  set parts [split [plain_name $name] .]
  set unit [lindex $parts 0]
  if {$unit eq "u_fft" && [llength $parts] > 2} {
    append unit .[lindex $parts 1]
  }
  if {[llength $parts] == 1} {
    return top
  }
  return $unit
}

# Clock tree of a clock pin: the clock gate, trunk tap or port found
# walking back through the tree's buffers
proc clock_tree {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return unclocked
    }
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return undriven
    }
    set inst [$driver getInst]
    set name [plain_name [$inst getName]]
    if {[role $inst] eq "gate"} {
      return [regsub {\.u_cell$} $name {}]
    }
    if {[regexp {^clock_(registers|sram)_} $name]} {
      return $name
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return "logic $name"
    }
    set net [$input getNet]
  }
  return "too deep"
}

proc clock_iterm {inst pin_name} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    # Each SRAM port has its own clock pin, A_* or B_*
    set port [string index $pin_name 0]
    set iterm [$inst findITerm ${port}_CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A_CLK]
    }
    return $iterm
  }
  foreach name {CLK GATE} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# Forward from a hold buffer's output to the pins it feeds, through buffers
# and delay cells, and through logic only where no sequential pin lies
# behind the buffers. Each end is {instance pin through-logic} or a port.
proc trace_forward {inst} {
  set ends {}
  set through_logic 0
  set nets [list [[$inst findITerm X] getNet]]
  set seen [dict create]
  for {set level 0} {[llength $nets] && $level < 64} {incr level} {
    set next {}
    set logic_nets {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach bterm [$net getBTerms] {
        lappend ends [list port [$bterm getName] $through_logic]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        switch [role $load] {
          buffer {
            lappend next [[$load findITerm X] getNet]
          }
          logic {
            foreach output [$load getITerms] {
              if {[$output isOutputSignal]} {
                lappend logic_nets [$output getNet]
              }
            }
          }
          default {
            lappend ends [list $load [[$iterm getMTerm] getName] $through_logic]
          }
        }
      }
    }
    if {![llength $ends] && [llength $logic_nets]} {
      lappend next {*}$logic_nets
      set through_logic 1
    }
    set nets $next
  }
  return $ends
}

# Backward from a hold buffer's input to the nearest launching register,
# macro or port, through buffers first and then through logic
proc trace_backward {inst} {
  set nets [list [[$inst findITerm A] getNet]]
  set seen [dict create]
  set logic_levels 0
  for {set level 0} {[llength $nets] && $level < 64} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach bterm [$net getBTerms] {
        return [list port [$bterm getName] $logic_levels]
      }
      set driver [driver_of $net]
      if {$driver eq ""} continue
      set source [$driver getInst]
      switch [role $source] {
        buffer {
          lappend next [[$source findITerm A] getNet]
        }
        logic {
          set inputs {}
          foreach input [$source getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend inputs [$input getNet]
            }
          }
          if {![llength $inputs]} {
            return [list $source [[$driver getMTerm] getName] $logic_levels]
          }
          lappend next {*}$inputs
          set logic_levels [expr {$level + 1}]
        }
        default {
          return [list $source [[$driver getMTerm] getName] $logic_levels]
        }
      }
    }
    set nets $next
  }
  return ""
}

proc end_instance {end} {
  lassign $end inst
  expr {$inst eq "port" ? "" : [$inst getName]}
}

proc end_name {end} {
  lassign $end inst pin
  if {$inst eq "port"} {
    return "port $pin"
  }
  return "[plain_name [$inst getName]]/$pin"
}

proc end_unit {end} {
  lassign $end inst
  if {$inst eq "port"} {
    return port
  }
  unit_of [$inst getName]
}

proc end_tree {end} {
  lassign $end inst pin
  if {$inst eq "port"} {
    return "port"
  }
  set iterm [clock_iterm $inst $pin]
  if {$iterm eq "NULL"} {
    return "[role $inst] [[$inst getMaster] getName]"
  }
  clock_tree $iterm
}

proc end_kind {end} {
  lassign $end inst pin through_logic
  if {$inst eq "port"} {
    set kind "output port"
  } else {
    switch [role $inst] {
      macro {
        set kind "macro [regsub {\[\d+\]$} $pin {}]"
      }
      gate {
        set kind "clock gate $pin"
      }
      register {
        set kind $pin
      }
      default {
        set kind "[role $inst] $pin"
      }
    }
  }
  expr {$through_logic ? "$kind (through logic)" : $kind}
}

proc end_location {end} {
  lassign $end inst
  if {$inst eq "port"} {
    return ""
  }
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

# Hold buffers
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    lappend hold_buffers $inst
  }
}
if {![llength $hold_buffers]} {
  check_fail "no hold buffer (instance hold<N>) in $check_db"
}

# Trace every buffer
set records {}
set untraced {}
foreach inst $hold_buffers {
  set name [$inst getName]
  set ends [trace_forward $inst]
  set launch [trace_backward $inst]
  if {![llength $ends] || $launch eq ""} {
    lappend untraced $name
    continue
  }
  set capture [lindex $ends 0]
  set launch_tree [end_tree $launch]
  set capture_tree [end_tree $capture]
  set distance ""
  set from [end_location $launch]
  set to [end_location $capture]
  if {$from ne "" && $to ne ""} {
    set distance [expr {round((abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / double($::dbu))}]
  }
  lappend records [dict create buffer $name cell [[$inst getMaster] getName] kind [end_kind $capture] \
    launch [end_name $launch] launch_inst [end_instance $launch] launch_pin [lindex $launch 1] \
    launch_unit [end_unit $launch] launch_tree $launch_tree launch_levels [lindex $launch 2] \
    capture [end_name $capture] capture_inst [end_instance $capture] capture_pin [lindex $capture 1] \
    capture_unit [end_unit $capture] capture_tree $capture_tree ends [llength $ends] distance $distance]
}
if {[llength $untraced]} {
  check_fail "[llength $untraced] of [llength $hold_buffers] hold buffers cannot be traced, first [lrange $untraced 0 4]"
}

# Every buffer, one line each, with its hold slack where timed
proc write_table {records} {
  set table [file join $::env(CHECK_WORK) hold_buffers.tsv]
  file mkdir $::env(CHECK_WORK)
  set out [open $table w]
  set columns {buffer cell kind launch launch_unit launch_tree launch_levels capture capture_unit capture_tree ends distance
    slack without}
  puts $out [join $columns \t]
  foreach record $records {
    puts $out [join [lmap column $columns { expr {[dict exists $record $column] ? [dict get $record $column] : ""} }] \t]
  }
  close $out
  return $table
}

# Tables
proc tally {records key_script} {
  set counts [dict create]
  foreach record $records {
    dict incr counts [apply [list record $key_script] $record]
  }
  lsort -stride 2 -index 1 -integer -decreasing $counts
}

proc print_tally {title counts {limit 0}} {
  puts "\n$title"
  set shown 0
  foreach {key count} $counts {
    if {$limit && [incr shown] > $limit} {
      puts [format "  %6s  (%d more)" ... [expr {[dict size $counts] - $limit}]]
      break
    }
    puts [format "  %6d  %s" $count $key]
  }
}

set total [llength $records]
puts "hold buffers: $total in $check_db"
print_tally "By cell" [tally $records {dict get $record cell}]
print_tally "By capture pin" [tally $records {dict get $record kind}]
print_tally "By launch and capture tree" \
  [tally $records {format "%s -> %s" [dict get $record launch_tree] [dict get $record capture_tree]}] 20
print_tally "By capture unit" [tally $records {dict get $record capture_unit}]
print_tally "By launch and capture unit, other units only" \
  [tally [lmap record $records { expr {[dict get $record launch_unit] ne [dict get $record capture_unit] ? $record : [continue]} }] \
    {format "%s -> %s" [dict get $record launch_unit] [dict get $record capture_unit]}] 10

# Distance from launch to capture by pin kind, as quartiles
puts "\nLaunch to capture distance (um) by capture pin"
set by_kind [dict create]
foreach record $records {
  if {[dict get $record distance] ne ""} {
    dict lappend by_kind [dict get $record kind] [dict get $record distance]
  }
}
dict for {kind values} $by_kind {
  set values [lsort -integer $values]
  set count [llength $values]
  puts [format "  %-32s %5d  quartiles %5d %5d %5d  max %5d" $kind $count \
    [lindex $values [expr {$count / 4}]] [lindex $values [expr {$count / 2}]] \
    [lindex $values [expr {3 * $count / 4}]] [lindex $values end]]
}

set crossing 0
foreach record $records {
  if {[dict get $record launch_tree] ne [dict get $record capture_tree]} {
    incr crossing
  }
}
puts [format "\nLaunch and capture on different clock trees: %d of %d (%.1f%%)" $crossing $total [expr {100.0 * $crossing / $total}]]

# Every scan hop, buffered or not, against the clock trees at its ends.
# Only hops wired straight from a register output through buffers count.
set hops [dict create]
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} continue
  set net [$scan_input getNet]
  set buffered 0
  set launch ""
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set source [$driver getInst]
    set source_role [role $source]
    if {$source_role eq "buffer"} {
      if {[regexp {^hold\d+$} [$source getName]]} {
        set buffered 1
      }
      set net [[$source findITerm A] getNet]
      continue
    }
    if {$source_role eq "register"} {
      set launch $source
    }
    break
  }
  if {$launch eq ""} continue
  set same [expr {[clock_tree [clock_iterm $launch Q]] eq [clock_tree [$inst findITerm CLK]] ? "same tree" : "other tree"}]
  dict incr hops "$same hops"
  if {$buffered} {
    dict incr hops "$same hops with a hold buffer"
  }
}
puts "\nScan hops from a register output"
foreach key {"same tree hops" "same tree hops with a hold buffer" "other tree hops" "other tree hops with a hold buffer"} {
  puts [format "  %6d  %s" [expr {[dict exists $hops $key] ? [dict get $hops $key] : 0}] $key]
}

# Timing at the corner of the Liberty given
if {![llength $libs]} {
  puts "\nNo Liberty given, so the clock skew of the sample is not measured"
  puts "table [write_table $records]"
  puts "PASS: $total hold buffers traced"
  exit 0
}

# The flow repairs hold with scan_en left free, so the scan paths are timed
if {![info exists ::env(CHECK_SDC)] || ![file readable $::env(CHECK_SDC)]} {
  check_fail "no readable constraints in CHECK_SDC"
}
set ::env(OFDR_SCAN_ENABLE_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
if {$spef ne ""} {
  read_spef $spef
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

proc clock_pin_name {name pin} {
  if {$name eq ""} {
    return ""
  }
  set inst [[ord::get_db_block] findInst $name]
  set iterm [clock_iterm $inst $pin]
  if {$iterm eq "NULL"} {
    return ""
  }
  return "[$inst getName]/[[$iterm getMTerm] getName]"
}

proc midpoint_arrival {pin} {
  set pin [get_pins $pin]
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

# Worst hold path through a buffer: its slack and the delay of all hold
# buffers on it
proc hold_path {buffer} {
  set path [lindex [find_timing_paths -path_delay min -through [get_pins $buffer/X] -group_path_count 1] 0]
  if {$path eq ""} {
    return {}
  }
  set added 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set pin_name [get_full_name $pin]
    if {[regexp {^hold\d+/X$} $pin_name] && $previous ne ""} {
      set added [expr {$added + $arrival - $previous}]
    }
    set previous $arrival
  }
  list [get_property $path slack] $added
}

# Worst hold slack through every buffer, and the slack left once its hold
# buffers' delay is taken off the path. Load changes are ignored, so the
# second figure is an estimate.
set kinds [dict create]
set timed_records {}
foreach record $records {
  lassign [hold_path [dict get $record buffer]] slack delay
  set kind [dict get $record kind]
  if {$slack eq ""} {
    dict lappend kinds $kind unconstrained
    lappend timed_records $record
    continue
  }
  set without [expr {$slack - $delay}]
  dict lappend kinds $kind [list $slack $without]
  dict set record slack [format %.4f $slack]
  dict set record without [format %.4f $without]
  lappend timed_records $record
}
set records $timed_records

proc quantile {values fraction} {
  set values [lsort -real $values]
  lindex $values [expr {int($fraction * ([llength $values] - 1))}]
}

puts "\nHold slack through each buffer (ns), with and without its hold buffers' delay"
puts [format "  %-32s %6s %6s %8s %8s %8s %8s" "capture pin" buffers "none" "slack" "without" "without" "met"]
puts [format "  %-32s %6s %6s %8s %8s %8s %8s" "" "" "" "median" "median" "min" "without"]
dict for {kind entries} $kinds {
  set timed [lmap entry $entries { expr {$entry eq "unconstrained" ? [continue] : $entry} }]
  set unconstrained [expr {[llength $entries] - [llength $timed]}]
  if {![llength $timed]} {
    puts [format "  %-32s %6d %6d" $kind [llength $entries] $unconstrained]
    continue
  }
  set slacks [lmap entry $timed { lindex $entry 0 }]
  set without [lmap entry $timed { lindex $entry 1 }]
  set met [llength [lmap value $without { expr {$value >= 0 ? $value : [continue]} }]]
  puts [format "  %-32s %6d %6d %8.3f %8.3f %8.3f %8d" $kind [llength $entries] $unconstrained \
    [quantile $slacks 0.5] [quantile $without 0.5] [quantile $without 0] $met]
}

# Clock skew behind a sample of the leading tree pairs
puts "\nClock skew at the leading tree pairs, [llength $libs] Liberty files, parasitics [expr {$spef ne "" ? $spef : "estimated"}]"
puts [format "  %-64s %4s %8s %8s %8s %8s %8s" pair sample "skew" "min" "max" "slack" "holdcell"]
set pairs [tally $records {format "%s -> %s" [dict get $record launch_tree] [dict get $record capture_tree]}]
set shown 0
foreach {pair count} $pairs {
  if {[incr shown] > $sample_pairs} break
  set members [lmap record $records {
    expr {[format "%s -> %s" [dict get $record launch_tree] [dict get $record capture_tree]] eq $pair ? $record : [continue]}
  }]
  set step [expr {max(1, [llength $members] / $sample_size)}]
  set skews {}
  set slacks {}
  set added {}
  for {set index 0} {$index < [llength $members] && [llength $skews] < $sample_size} {incr index $step} {
    set record [lindex $members $index]
    set launch_pin [clock_pin_name [dict get $record launch_inst] [dict get $record launch_pin]]
    set capture_pin [clock_pin_name [dict get $record capture_inst] [dict get $record capture_pin]]
    if {$launch_pin eq "" || $capture_pin eq ""} continue
    lappend skews [expr {[midpoint_arrival $capture_pin] - [midpoint_arrival $launch_pin]}]
    lassign [hold_path [dict get $record buffer]] slack delay
    if {$slack ne ""} {
      lappend slacks $slack
      lappend added $delay
    }
  }
  if {![llength $skews]} {
    puts [format "  %-64s %4d  no register clock pin at one end" $pair 0]
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}]
  set slack_mean [expr {[llength $slacks] ? [tcl::mathop::+ {*}$slacks] / [llength $slacks] : "nan"}]
  set added_mean [expr {[llength $added] ? [tcl::mathop::+ {*}$added] / [llength $added] : "nan"}]
  puts [format "  %-64s %4d %8.3f %8.3f %8.3f %8.3f %8.3f" $pair [llength $skews] $mean \
    [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] $slack_mean $added_mean]
}
puts "  skew: capture minus launch clock arrival (ns, mean of early and late), min and max over the sample;"
puts "  slack: worst hold slack through the buffer; holdcell: delay of the hold buffers on that path (ns)"
puts "table [write_table $records]"
puts "PASS: $total hold buffers traced"
