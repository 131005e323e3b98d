# Placed timing at the slow corner, by unit, with the SRAM paths apart
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_IN)
read_sdc $::env(SDC_IN)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
file mkdir $::env(REPORT_DIR)

# Whole block
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 3 > $::env(REPORT_DIR)/placed_worst.rpt

# Worst endpoint of each unit, and its path
file delete $::env(REPORT_DIR)/placed_units.rpt
set units {u_frontend u_buffer u_fft u_lane?0? u_lane?1? u_lane?2? u_lane?3? u_results u_host}
puts [format "%-14s %10s %8s" unit "WNS (ns)" cells]
foreach unit $units {
  set cells [get_cells -quiet $unit.*]
  if {![llength $cells]} continue
  set ends [get_pins -quiet -of_objects $cells -filter "direction == input"]
  set path [lindex [find_timing_paths -path_delay max -to $ends -sort_by_slack] 0]
  if {$path eq ""} continue
  puts [format "%-14s %10.3f %8d" $unit [get_property $path slack] [llength $cells]]
  report_checks -path_delay max -to $ends -digits 3 >> $::env(REPORT_DIR)/placed_units.rpt
}

# SRAM accesses: read data into the capture flops, and the macros' inputs
set macros [get_cells -filter "ref_name =~ RM_IHPSG13*"]
puts "SRAM read paths"
report_checks -path_delay max -from $macros -group_path_count 8 -format end
report_checks -path_delay max -from $macros -digits 3 > $::env(REPORT_DIR)/placed_sram_read.rpt
puts "SRAM input paths"
report_checks -path_delay max -to $macros -group_path_count 8 -format end
report_checks -path_delay max -to $macros -digits 3 > $::env(REPORT_DIR)/placed_sram_input.rpt
