# ofdr scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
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

# Shift: every scan flip-flop takes its chain input and every clock gate is
# open, and scan_mode takes the reset synchronizer out of the way
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source /opt/signoff/sdc.tcl

# Ports on clk, a quarter of the shift period. rst_n reaches the registers
# directly in scan mode, so it is timed like any other input here.
set outside [at_mean_arrival clk]
set clk_inputs [get_ports {rst_n adc_* scan_en scan_mode}]
set clk_outputs [get_ports res_*]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_inputs [get_ports scan_in[$chain]]
  lappend clk_outputs [get_ports scan_out[$chain]]
}
set_input_delay {*}$outside -max 10.0 $clk_inputs
set_input_delay {*}$outside -min 0.0 $clk_inputs
set_output_delay {*}$outside -max 10.0 $clk_outputs
set_output_delay {*}$outside -min 0.0 $clk_outputs

# Ports on hclk, including chain 15
set outside [at_mean_arrival hclk]
set hclk_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn scan_in[15]}]
set hclk_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[15]}]
set_input_delay {*}$outside -max 10.0 $hclk_inputs
set_input_delay {*}$outside -min 0.0 $hclk_inputs
set_output_delay {*}$outside -max 10.0 $hclk_outputs
set_output_delay {*}$outside -min 0.0 $hclk_outputs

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
