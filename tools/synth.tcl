# Synthesis of the ofdr block at the slow corner, run by gatesyn
# Arguments: output folder, LANES, then the RTL files in compile order.
set out_dir [lindex $argv 0]
set lanes [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

# Libraries
read_liberty $::env(STDCELL_SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)

# Cells kept out of the netlist
# sg13g2_lgcp_1: clock gate without a test enable, every gate must open in shift
# sg13g2_sdf*: scan flip-flops come from the swap after the floorplan
# sg13g2_dlh*, sg13g2_dll*: latches, which full scan cannot load
# sg13g2_ebufn_*, sg13g2_einvn_*: three-state drivers, the block has no shared bus
# sg13g2_dlygate4sd*: delay cells, left to hold repair in the flow
# sg13g2_sighold: bus keeper, not logic
set_dont_use {sg13g2_lgcp_1 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate4sd* sg13g2_sighold}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers stay as written, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart so that every cell carries its unit's name
set_keep_hierarchy ofdr_frontend ofdr_buffer ofdr_fft ofdr_lane ofdr_results ofdr_host

read_rtl -top ofdr -parameter LANES=$lanes {*}$rtl_files
read_sdc -read_dir /opt/signoff [file join [file dirname [info script]] .. constraints func.sdc]

# The gates' wrapper cells are kept even where the enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# Both tie cells of each metal revision bit are kept, and the bit's net is
# not taken as a constant, so a metal change can move it to the other cell
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*"]

set_thread_count $::env(SYNTH_THREADS)
synthesize -stages [file join $out_dir stages]
report_results
report_results > [file join $out_dir results.txt]
report_cell_usage > [file join $out_dir cells.txt]
report_estimate > [file join $out_dir estimate.txt]
write_netlist -flat -paths [file join $out_dir ofdr.v]
