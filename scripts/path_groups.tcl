# Worst setup and hold path of each group, with where its time goes
source [file join [file dirname [info script]] timing_setup.tcl]

# Port budgets count from the registers' mean clock arrival only when the
# constraints are read with the tree built
if {$clock_tree_built} {
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
}

proc macro_pins {direction} {
  set pins {}
  foreach cell [get_cells -quiet *] {
    if {![get_property $cell is_memory] && ![get_property $cell is_macro]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == $direction"] {
      if {![get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Groups by where the worst path starts or ends
set groups [list \
  "SRAM read" [list -from [macro_pins output]] \
  "SRAM write" [list -to [macro_pins input]] \
  "twiddle read and transform multipliers" [list -to [get_pins -quiet {u_fft.u_twiddle*/D}]] \
  "transform stages" [list -to [get_pins -quiet {u_fft.u_stage*/D}]] \
  "front end" [list -to [get_pins -quiet {u_frontend.*/D}]] \
  "lane" [list -to [get_pins -quiet {u_lane*/D}]] \
  "bridge crossings to clk" [list -from [get_clocks hclk] -to [get_clocks clk]] \
  "bridge crossings to hclk" [list -from [get_clocks clk] -to [get_clocks hclk]] \
  "results and ports" [list -to [all_outputs]] \
]

# Clock arrival at the instance of a pin, late or early. A two-port
# memory has a clock for each port, and only the one that launched has an
# arrival on this path's edge.
proc clock_arrival {pin side} {
  set cell [get_property $pin instance]
  if {$cell eq ""} {
    return ""
  }
  set found ""
  foreach clock_pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property $clock_pin is_register_clock] && ![get_property $clock_pin is_clock]} continue
    set arrival [get_property $clock_pin arrival_${side}_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6 && ($found eq "" || $arrival > $found)} {
      set found $arrival
    }
  }
  return $found
}

# Launch clock, clock to output, cells and wires along the data path, and
# the capture clock of one path end
proc path_parts {path_end delay} {
  set points [get_property $path_end points]
  set first [get_property [lindex $points 0] arrival]
  set launch [clock_arrival [get_property [lindex $points 0] pin] [expr {$delay eq "max" ? "max" : "min"}]]
  set start_delay [expr {$launch eq "" ? 0.0 : $first - $launch}]
  set cells 0.0
  set wires 0.0
  set previous $first
  foreach point [lrange $points 1 end] {
    set arrival [get_property $point arrival]
    if {[get_property [get_property $point pin] direction] eq "output"} {
      set cells [expr {$cells + $arrival - $previous}]
    } else {
      set wires [expr {$wires + $arrival - $previous}]
    }
    set previous $arrival
  }
  set capture_pin [get_property $path_end endpoint_clock_pin]
  set capture ""
  if {$capture_pin ne ""} {
    set capture [get_property $capture_pin [expr {$delay eq "max" ? "arrival_min_rise" : "arrival_max_rise"}]]
  }
  return [list $launch $start_delay $cells $wires $capture]
}

proc limit_of {delay start_delay cells wires skew} {
  if {$delay eq "min"} {
    return [expr {$skew ne "" && $skew > 0.3 ? "clock skew" : "short path"}]
  }
  if {$start_delay > 2.0} {
    return "SRAM clock to output"
  }
  # The 5% derates alone open about 0.23 ns between a late launch and an
  # early capture at a latency near 2.3 ns
  if {$skew ne "" && $skew < -0.35} {
    return "clock skew"
  }
  return [expr {$wires > 0.4 * ($cells + $wires) ? "wire" : "cell"}]
}

puts [format "%-40s %-5s %8s %8s %8s %8s %8s %8s  %-20s %s" group check slack launch start cells wires capture limit "start -> end"]
foreach {name selection} $groups {
  foreach {option objects} $selection {
    if {![llength $objects]} {
      check_fail "group $name: $option matches nothing"
    }
  }
  foreach delay {max min} {
    set found [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $found]} {
      puts [format "%-40s %-5s %8s" $name [expr {$delay eq "max" ? "setup" : "hold"}] "none"]
      continue
    }
    set path_end [lindex $found 0]
    lassign [path_parts $path_end $delay] launch start_delay cells wires capture
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set skew [expr {$capture eq "" || $launch eq "" ? "" : $capture - $launch}]
    puts [format "%-40s %-5s %8.3f %8s %8.3f %8.3f %8.3f %8s  %-20s %s -> %s" $name \
      [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path_end slack] \
      [expr {$launch eq "" ? "-" : [format %.3f $launch]}] $start_delay $cells $wires \
      [expr {$capture eq "" ? "-" : [format %.3f $capture]}] [limit_of $delay $start_delay $cells $wires $skew] $start $end]
  }
}
