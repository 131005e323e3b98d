# Hold repair on the routed block against parasitics that OpenROAD extracted
# and scaled per corner as sign-off does (flow/views_extract.tcl). The
# layout tool's own extraction read fast-corner hold up to 0.13 ns better
# than sign-off on a few endpoints, while these parasitics gave sign-off's
# hold slack within about 1 ps (run 026).
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/routing_layers.tcl
read_spef -corner slow $::env(ECO_DIR)/ofdr_slow.spef
read_spef -corner fast $::env(ECO_DIR)/ofdr_fast.spef

# Port budgets count from the mean clock arrival that these parasitics give
set ::clock_tree_built 1
read_sdc $::env(OFDR_SDC)
set_propagated_clock [all_clocks]

set margin $::env(HOLD_ECO_MARGIN)
proc worst {kind corner} {
  set path [lindex [find_timing_paths -path_delay $kind -corner $corner -sort_by_slack -group_path_count 1] 0]
  expr {$path eq "" ? "none" : [format %.4f [get_property $path slack]]}
}
proc hold_report {label} {
  set count [llength [find_timing_paths -path_delay min -corner fast -slack_max $::margin \
    -group_path_count 100000 -endpoint_path_count 1]]
  puts "Hold ECO $label: worst hold fast [worst min fast] ns, slow [worst min slow] ns,\
    worst setup slow [worst max slow] ns, $count endpoints below $::margin ns at fast"
}
hold_report before

# Setup first, by cell sizes alone. The routed repair times the block on
# the layout tool's own extraction, which reads less capacitance than
# sign-off's, so a path can leave it met and miss at sign-off (a weak
# four-input gate on a long net, -0.13 ns, run 031). The margin also holds
# the fill's effect, which sign-off's extraction does not read.
set block [ord::get_db_block]
set before [llength [$block getInsts]]
follow_edits
set setup_margin $::env(SETUP_ECO_MARGIN)
if {[worst max slow] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning \
    -skip_remap -skip_cell_moves -verbose
  puts "Setup ECO: worst setup slow [worst max slow] ns after resizing"
}
repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose
set buffers [expr {[llength [$block getInsts]] - $before}]
follow_edits -detailed -route_args [list -droute_end_iter 64 -verbose 0] \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
puts "Hold ECO: $buffers hold buffers added"

write_db $::env(ODB_OUT)
