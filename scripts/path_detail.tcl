# Worst setup paths of one mode and corner, stage by stage, with each
# cell's place and each net's routed length and load
source [file join [file dirname [info script]] timing_setup.tcl]

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set endpoints [expr {[info exists ::env(PATH_ENDPOINTS)] ? $::env(PATH_ENDPOINTS) : ""}]
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 1}]
set margin [expr {[info exists ::env(PATH_MARGIN)] ? $::env(PATH_MARGIN) : ""}]
set dbu [$block getDbUnitsPerMicron]

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [expr {[$wire getLength] / double($::dbu)}]
}

proc stage_lines {path} {
  set previous ""
  foreach ref [get_property $path points] {
    set pin [get_property $ref pin]
    set name [get_full_name $pin]
    set arrival [get_property $ref arrival]
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL"} {
      puts [format "  %8.3f %6s %-70s port" $arrival "" $name]
      set previous $arrival
      continue
    }
    set inst [$term getInst]
    lassign [$inst getLocation] x y
    set net [$term getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    set length [expr {$net eq "NULL" ? 0.0 : [wire_length $net]}]
    set fanout [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
    set step [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
    puts [format "  %8.3f %+6.3f %-62s %-20s (%7.1f %7.1f) net %s %.1f um fanout %d" \
      $arrival $step $name [[$inst getMaster] getName] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] \
      $net_name $length $fanout]
    set previous $arrival
  }
}

if {$endpoints ne ""} {
  set paths [find_timing_paths -path_delay max -to [get_pins $endpoints] -group_path_count [llength $endpoints] -endpoint_path_count 1]
} elseif {$margin ne ""} {
  set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
} else {
  set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
}

foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  puts [format "PATH slack %.3f from %s to %s" [get_property $path slack] $start $end]
  if {$margin eq "" || [llength $paths] <= 40} {
    report_checks -path_delay max -to [get_pins $end] -fields {slew cap fanout} -digits 3 -format full_clock_expanded
    stage_lines $path
  }
}
