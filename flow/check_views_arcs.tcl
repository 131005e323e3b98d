# Port timing of the block, flat or through its Liberty view, for comparing the two
#
# ARC_SOURCE flat reads the hand-off netlist and SPEF with the constraints the
# view was written from. ARC_SOURCE view reads the view as one cell under a
# wrapper, with ideal wires and no derates, since the view's arcs already
# carry the derated tree and paths. In both, port delays count from the clock
# edge at the block's pins, so each slack differs only by the view's error.
set source $::env(ARC_SOURCE)
set work $::env(ARC_WORK)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

if {$source eq "flat"} {
  read_verilog $::env(VIEW_NETLIST)
  link_design ofdr
  read_sdc $::env(VIEW_SDC)
} else {
  read_liberty $::env(VIEW_LIB)

  # Wrapper with the block's own ports
  set netlist [open $::env(VIEW_NETLIST)]
  set ports {}
  set declarations {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\S+);} $line -> direction range name]} {
      lappend ports $name
      lappend declarations "  $direction $range $name;"
    } elseif {[regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
      break
    }
  }
  close $netlist
  set wrapper [open $work/wrapper.v w]
  puts $wrapper "module ofdr_wrapper ([join $ports {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  ofdr u_block ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $work/wrapper.v
  link_design ofdr_wrapper
  create_clock -name clk -period 7.692 [get_ports clk]
  create_clock -name hclk -period 15.384 [get_ports hclk]
  set_propagated_clock [all_clocks]
  set_load 0.020 [all_outputs]
}

# Port delays from the clock edge
set_clock_uncertainty 0 [all_clocks]
set adc_inputs [get_ports adc_*]
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set result_outputs [get_ports res_*]
set bus_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay 0 -clock clk $adc_inputs
set_input_delay 0 -clock hclk $bus_inputs
set_output_delay 0 -clock clk $result_outputs
set_output_delay 0 -clock hclk $bus_outputs
if {$source eq "flat"} {
  read_spef $::env(VIEW_SPEF)
}

# Setup and hold slack at each input, latest and earliest arrival at each output
set table [open $::env(ARC_TABLE) w]
foreach port [concat $adc_inputs $bus_inputs] {
  foreach {side kind} {max setup min hold} {
    set paths [sta::find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths]} {
      puts $table [format "%s %s %.6f" $kind [get_full_name $port] [expr {[[lindex $paths 0] slack] * 1e9}]]
    }
  }
}
foreach port [concat $result_outputs $bus_outputs] {
  foreach {side kind} {max late min early} {
    set paths [sta::find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths]} {
      puts $table [format "%s %s %.6f" $kind [get_full_name $port] [expr {[[lindex $paths 0] data_arrival_time] * 1e9}]]
    }
  }
}
close $table
