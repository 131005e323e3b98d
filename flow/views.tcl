# Hand-off views of the routed block at one corner, in a session of its own,
# so that each Liberty view carries only its own corner's delays
set corner $::env(VIEW_CORNER)
set out $::env(VIEWS_DIR)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_IN)

# The constraints without driving cells, which would count the port's
# driver into every arc of the timing view
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/ofdr_$corner.spef
read_spef $out/ofdr_$corner.spef

# Timing view, with the tree's own latency inside the arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ofdr_$corner $out/ofdr_$corner.lib

# Abstract and netlist, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/ofdr.lef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/ofdr.v
}
