# Clock insertion and the clock arrival spread at the port registers
source [file join [file dirname [info script]] timing_setup.tcl]

set insertion_limit 2.7
set mean_limit 0.3
set spread_limit 0.6

set failures {}
if {[info exists ::env(CHECK_PARASITICS_LABEL)] && ![string match "SPEF *" $parasitics]} {
  lappend failures "no SPEF read for the $::env(CHECK_PARASITICS_LABEL) parasitics"
}
if {!$clock_tree_built} {
  lappend failures "no clock tree in $check_db, so clock arrivals cannot be measured"
}

proc odb_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  set cell [get_lib_cells -quiet */[$master getName]]
  if {$cell ne "" && [get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
    return register
  }
  return logic
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "" && [get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# Registers on port paths, found in the netlist so that every mode sees the
# same ones: forward from the inputs and back from the outputs through logic.
proc registers_after {ports} {
  set block [ord::get_db_block]
  set found [dict create]
  set seen [dict create]
  set stack {}
  foreach port $ports {
    lappend stack [[$block findBTerm $port] getNet]
  }
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      switch [odb_kind $inst] {
        register {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set found [$inst getName] $inst
          }
        }
        logic {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend stack [$output getNet]
            }
          }
        }
      }
    }
  }
  return [dict values $found]
}

proc registers_before {ports} {
  set block [ord::get_db_block]
  set found [dict create]
  set seen [dict create]
  set stack {}
  foreach port $ports {
    lappend stack [[$block findBTerm $port] getNet]
  }
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      switch [odb_kind $inst] {
        register {
          dict set found [$inst getName] $inst
        }
        logic {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
              lappend stack [$input getNet]
            }
          }
        }
      }
    }
  }
  return [dict values $found]
}

proc port_names {pattern direction} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getIoType] eq $direction} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Clock arrival at every register and macro clock pin, late, without the
# on-chip variation derate, as sign-off reports insertion
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -late 1.0 -net_delay
set arrivals [dict create]
foreach inst [$block getInsts] {
  set kind [odb_kind $inst]
  if {$kind eq "logic"} continue
  set pin [clock_pin $inst]
  if {$pin eq ""} continue
  foreach clock [get_property $pin clocks] {
    set arrival [get_property $pin arrival_max_rise]
    dict lappend arrivals "[get_full_name $clock] $kind" [list $arrival [get_full_name $pin]]
  }
}

puts ""
puts [format "%-6s %-9s %8s %10s %10s  %s" clock sinks count "min (ns)" "max (ns)" "latest pin"]
foreach key [lsort [dict keys $arrivals]] {
  lassign $key clock kind
  set sorted [lsort -real -index 0 [dict get $arrivals $key]]
  set earliest [lindex $sorted 0 0]
  lassign [lindex $sorted end] latest latest_pin
  puts [format "%-6s %-9s %8d %10.3f %10.3f  %s" $clock $kind [llength $sorted] $earliest $latest $latest_pin]
  if {$clock eq "clk" && $check_corner eq "slow" && $latest > $insertion_limit} {
    lappend failures [format "clk insertion %.3f ns at %s exceeds %.1f ns" $latest $latest_pin $insertion_limit]
  }
}
if {![dict exists $arrivals "clk register"]} {
  lappend failures "no register clock pin on clk"
}

# Port registers by interface
set interfaces [list \
  clk "ADC inputs" [registers_after [port_names adc_* INPUT]] \
  clk "result outputs" [registers_before [port_names res_* OUTPUT]] \
  hclk "AHB inputs" [registers_after [port_names ahb_* INPUT]] \
  hclk "AHB outputs" [registers_before [port_names ahb_* OUTPUT]]]

set port_arrivals [dict create]
puts ""
puts [format "%-16s %-6s %9s %10s %10s" interface clock registers "min (ns)" "max (ns)"]
foreach {clock interface registers} $interfaces {
  set values {}
  foreach inst $registers {
    set pin [clock_pin $inst]
    if {$pin eq ""} {
      lappend failures "no clock pin on port register [$inst getName]"
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    lappend values $arrival
    dict lappend port_arrivals $clock [list $arrival [get_full_name $pin]]
  }
  if {![llength $values]} {
    lappend failures "no register found on the $interface"
    continue
  }
  puts [format "%-16s %-6s %9d %10.3f %10.3f" $interface $clock [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

puts ""
puts [format "%-6s %9s %10s %16s %12s" clock registers "mean (ns)" "from mean (ns)" "spread (ns)"]
foreach clock [dict keys $port_arrivals] {
  set entries [dict get $port_arrivals $clock]
  set values [lmap entry $entries {lindex $entry 0}]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
  set farthest 0.0
  set farthest_pin ""
  foreach entry $entries {
    lassign $entry arrival pin
    if {abs($arrival - $mean) > $farthest} {
      set farthest [expr {abs($arrival - $mean)}]
      set farthest_pin $pin
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  puts [format "%-6s %9d %10.3f %16.3f %12.3f  %s" $clock [llength $values] $mean $farthest $spread $farthest_pin]
  if {$farthest > $mean_limit} {
    lappend failures [format "%s port register %s is %.3f ns from the mean (limit %.1f)" $clock $farthest_pin $farthest $mean_limit]
  }
  if {$spread > $spread_limit} {
    lappend failures [format "%s port registers spread over %.3f ns (limit %.1f)" $clock $spread $spread_limit]
  }
}

puts ""
set label [expr {[info exists ::env(CHECK_PARASITICS_LABEL)] ? " ($::env(CHECK_PARASITICS_LABEL))" : ""}]
puts "clock arrival: mode $check_mode, corner $check_corner, $check_db, $parasitics$label"
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "PASS: clock arrival"
