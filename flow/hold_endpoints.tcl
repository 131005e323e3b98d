# Hold slack of every endpoint near the hold targets, at both corners,
# either with the flow's own extraction of the routed layout or, with
# HOLD_SPEF_DIR, with parasitics scaled as sign-off's and the constraints
# read again on them, as the hold ECO times the layout
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(HOLD_SPEF_DIR)]} {
  read_spef -corner slow $::env(HOLD_SPEF_DIR)/ofdr_slow.spef
  read_spef -corner fast $::env(HOLD_SPEF_DIR)/ofdr_fast.spef
  set ::clock_tree_built 1
  read_sdc $::env(OFDR_SDC)
} else {
  read_sdc $::env(SDC_IN)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
set_propagated_clock [all_clocks]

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
