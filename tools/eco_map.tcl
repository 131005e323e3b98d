# The ECO's new logic mapped by gatesyn onto the spare cells' kinds alone
# Arguments: the ECO folder, which holds patch.v and gets mapped.v
set work [lindex $argv 0]
read_liberty $::env(STDCELL_SLOW_LIB)
set_dont_use [get_lib_cells *]
unset_dont_use $::env(SPARE_GATES)
read_rtl -top eco_patch [file join $work patch.v]
synthesize
report_cell_usage
write_netlist -flat [file join $work mapped.v]
