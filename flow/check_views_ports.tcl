# Port slacks of the hand-off netlist, SPEF and SDC, in a timer of their own
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design ofdr
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# Worst path to every endpoint, kept where it starts or ends at a port
set slacks [open $::env(PORT_SLACKS) w]
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [[$end path] pin]]
    set startpoint [get_full_name [sta::get_property $end startpoint]]
    set role [$end check_role]
    puts $slacks [join [list $side $role [format %.6f [expr {[$end slack] * 1e9}]] $endpoint $startpoint] \t]
  }
}
close $slacks
