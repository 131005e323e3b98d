# Slew at every pin of the clock trees against the SDC's clock-path limit
source [file join [file dirname [info script]] timing_setup.tcl]

# Clock-path limits as written in the mode's SDC. A line that cannot be read
# as a number and a list of clocks fails the check rather than being skipped.
set sdc_text ""
set file [open $::env(CHECK_SDC)]
foreach line [split [read $file] \n] {
  append sdc_text [regsub {^\s*#.*$} $line ""] \n
}
close $file
set sdc_text [string map [list "\\\n" " "] $sdc_text]

set limits [dict create]
foreach line [split $sdc_text \n] {
  if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} continue
  set value [lindex [regexp -inline {\s(\d+(\.\d*)?|\.\d+)(\s|$)} $line] 1]
  set clocks [regexp -all -inline {get_clocks\s+\{?([A-Za-z_][A-Za-z0-9_]*)\}?\]} $line]
  set names [lmap {match name} $clocks {set name}]
  if {[string match {*all_clocks*} $line]} {
    set names [lmap clock [all_clocks] {get_full_name $clock}]
  }
  if {$value eq "" || [string match {*$*} $line] || ![llength $names]} {
    check_fail "cannot read the clock-path limit in '$line' of $::env(CHECK_SDC)"
  }
  foreach name $names {
    dict set limits $name $value
  }
}
if {![dict size $limits]} {
  puts "note: $::env(CHECK_SDC) sets no set_max_transition -clock_path, so there is no clock-path slew limit to hold"
  puts "PASS: clock slew (no limit), mode $check_mode, corner $check_corner, $check_db"
  exit 0
}
if {!$clock_tree_built} {
  puts "note: no clock tree yet in $check_db"
}

proc pin_of {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Every pin of a clock's tree, from its port through buffers, inverters,
# gates and muxes down to the clock pins of registers and macros
proc tree_pins {port} {
  set block [ord::get_db_block]
  set pins {}
  set seen [dict create]
  set stack [list [[$block findBTerm $port] getNet]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      set pin [pin_of $iterm]
      if {$pin eq ""} continue
      lappend pins $pin
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
      if {$cell eq "" || ([get_property $cell is_sequential] && ![get_property $cell is_clock_gate])} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pins [pin_of $output]
          lappend stack [$output getNet]
        }
      }
    }
  }
  return $pins
}

set failures {}
puts ""
puts [format "%-6s %10s %6s %11s %9s  %s" clock "limit (ns)" pins "worst (ns)" over "worst pin"]
foreach clock [dict keys $limits] {
  set limit [dict get $limits $clock]
  set source [get_property [get_clocks $clock] sources]
  if {![llength $source]} {
    check_fail "clock $clock of the SDC has no source port"
  }
  set pins [lsort -unique [tree_pins [get_full_name [lindex $source 0]]]]
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin $pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      incr over
    }
  }
  puts [format "%-6s %10.3f %6d %11.3f %9d  %s" $clock $limit [llength $pins] $worst $over $worst_pin]
  if {$over} {
    lappend failures [format "%d pins of the %s tree exceed %.3f ns, worst %.3f ns at %s" $over $clock $limit $worst $worst_pin]
  }
}

puts ""
puts "clock slew: mode $check_mode, corner $check_corner, $check_db"
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "PASS: clock slew"
