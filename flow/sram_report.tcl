# SRAM read paths and clock latencies of the routed block at the slow corner
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
source [file join [file dirname [info script]] clock_latency.tcl]

# Each macro's clock against its capture flip-flops, and its worst read path
set block [ord::get_db_block]
puts [format "%-40s %8s %8s %8s %8s %8s" macro clock flops_min flops_max lead read_slack]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set flops [sram_capture_clock_pins $inst]
  set latencies [lmap pin $flops { pin_clock_latency $pin }]
  lassign [sram_clock_lead $inst] macro_latency flop_latency
  set outputs [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set path [lindex [find_timing_paths -path_delay max -from $outputs -sort_by_slack] 0]
  puts [format "%-40s %8.3f %8.3f %8.3f %8.3f %8.3f" [string map {\\ ""} [$inst getName]] $macro_latency \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [expr {$flop_latency - $macro_latency}] \
    [get_property $path slack]]
}

# Every read path, worst first
report_checks -path_delay max -from [get_cells -filter "ref_name =~ RM_IHPSG13*"] -group_path_count 1000 \
  -endpoint_path_count 1 -format end > $::env(REPORT_DIR)/sram_read_paths.rpt
report_checks -path_delay max -from [get_cells -filter "ref_name =~ RM_IHPSG13*"] -format full_clock_expanded -digits 3 \
  > $::env(REPORT_DIR)/sram_read_worst.rpt

# Insertion and spread of the register clock pins
set latencies {}
foreach pin [all_registers -clock_pins -rise_clock clk] {
  if {[get_property [$pin instance] is_macro]} continue
  set latency [pin_clock_latency $pin]
  if {$latency ne ""} {
    lappend latencies $latency
  }
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
puts [format "clk registers %d: insertion %.3f to %.3f ns, mean %.3f ns" [llength $latencies] \
  [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $mean]
