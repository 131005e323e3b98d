# Slack and clock insertion of one mode and corner, for the fill comparison
source [file join [file dirname [info script]] timing_setup.tcl]

if {!$clock_tree_built} {
  check_fail "no clock tree in $check_db"
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

proc reported {command} {
  with_output_to_variable text { eval $command }
  if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} {
    check_fail "cannot read the figure of '$command': $text"
  }
  return $value
}
set setup [reported {report_worst_slack -max -digits 3}]
set hold [reported {report_worst_slack -min -digits 3}]
set setup_total [reported {report_tns -max -digits 3}]
set hold_total [reported {report_tns -min -digits 3}]

# Clock insertion at the registers of clk, mean and latest, without the
# on-chip variation derate, as sign-off reports it
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -late 1.0 -net_delay
set latest 0.0
set latest_pin ""
set sum 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock == 1"] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival < 0} continue
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  set sum [expr {$sum + $arrival}]
  incr count
}
if {$count == 0} {
  check_fail "no register clock pin of clk has an arrival"
}

puts [format "FILL_TIMING %s %s setup %.3f hold %.3f setup_tns %.3f hold_tns %.3f clock_mean %.3f clock_latest %.3f registers %d latest %s" \
  $check_mode $check_corner $setup $hold $setup_total $hold_total [expr {$sum / $count}] $latest $count $latest_pin]
