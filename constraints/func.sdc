# ofdr functional mode

# Clocks
create_clock -name clk -period 7.692 [get_ports clk]
create_clock -name hclk -period 15.384 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.45 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Test inputs are held off in functional operation
# scan_mode is 0 outside test, which keeps rst_n behind its synchronizer.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::env(OFDR_SCAN_ENABLE_FREE)]} {
  # scan_en is 0 outside test. The flow sets OFDR_SCAN_ENABLE_FREE to leave
  # it free, so that the shift paths get hold repair with the functional ones.
  set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl

# ADC bus and result stream (clk)
set outside [at_mean_arrival clk]
set adc_ports [get_ports adc_*]
set_input_delay {*}$outside -max 3.1 $adc_ports
set_input_delay {*}$outside -min 0.0 $adc_ports
set result_ports [get_ports res_*]
set_output_delay {*}$outside -max 3.8 $result_ports
set_output_delay {*}$outside -min 0.0 $result_ports

# Test ports, a quarter of the period of their chain's clock. Chain 15
# carries the hclk flip-flops and chains 0 to 14 the clk ones.
set clk_scan_inputs [get_ports {scan_en scan_mode}]
set clk_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_scan_inputs [get_ports scan_in[$chain]]
  lappend clk_scan_outputs [get_ports scan_out[$chain]]
}
set_input_delay {*}$outside -max 1.923 $clk_scan_inputs
set_input_delay {*}$outside -min 0.0 $clk_scan_inputs
set_output_delay {*}$outside -max 1.923 $clk_scan_outputs
set_output_delay {*}$outside -min 0.0 $clk_scan_outputs

# AHB-Lite and bus reset (hclk)
set outside [at_mean_arrival hclk]
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set bus_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$outside -max 7.0 $bus_inputs
set_input_delay {*}$outside -min 0.0 $bus_inputs
set_output_delay {*}$outside -max 7.0 $bus_outputs
set_output_delay {*}$outside -min 0.0 $bus_outputs
set_input_delay {*}$outside -max 3.846 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 3.846 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[15]}]

# Compute reset
# rst_n is asynchronous to every clock and is only seen through the release
# synchronizer, so its path there gets one clk period without a hold check.
set reset_pins [get_pins u_reset_sync.*_stage*/RESET_B]
set_max_delay 7.692 -ignore_clock_latency -from [get_ports rst_n] -to $reset_pins
set_false_path -hold -from [get_ports rst_n] -to $reset_pins

# Host bridge crossings
# Each synchronizer's first stage samples a handshake level or a reset
# indication from the other clock. The path gets one clk period, the shorter
# of the two, and no hold check, since the two clocks have no phase relation.
set sync_inputs [get_pins u_host.*_sync.first_stage*/D]
set_max_delay 7.692 -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# The held request and response words are stable from their level's edge
# until the acknowledge returns, so they are bounded like the level itself
# and are never sampled near a change.
set request_words [get_cells {u_host.u_bus.request_address* u_host.u_bus.request_write* u_host.u_bus.request_data*}]
set_max_delay 7.692 -ignore_clock_latency -from $request_words -to [get_clocks clk]
set_false_path -hold -from $request_words -to [get_clocks clk]
set response_words [get_cells {u_host.u_registers.response_data* u_host.u_registers.response_error*}]
set_max_delay 7.692 -ignore_clock_latency -from $response_words -to [get_clocks hclk]
set_false_path -hold -from $response_words -to [get_clocks hclk]
