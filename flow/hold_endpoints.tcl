# Hold slack of every endpoint near the routed hold target, at the fast
# corner, with the flow's own extraction of the routed layout
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_IN)
read_sdc $::env(SDC_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# One line an endpoint: corner, slack, endpoint pin
set out [open $::env(HOLD_ENDPOINTS) w]
set count 0
foreach corner {fast slow} {
  set paths [find_timing_paths -path_delay min -corner $corner -sort_by_slack -slack_max $::env(HOLD_WINDOW) \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $paths {
    puts $out [format "%s %.5f %s" $corner [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    incr count
  }
}
close $out
puts "hold endpoints: $count below $::env(HOLD_WINDOW) ns written to $::env(HOLD_ENDPOINTS)"
