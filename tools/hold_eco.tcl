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

# Setup first, by sizes and buffers. The routed repair times the block on
# the layout tool's own extraction, which reads less capacitance than
# sign-off's, so a path can leave it met and miss at sign-off (a weak
# four-input gate on a long net, -0.13 ns, run 031). The margin also holds
# the fill's effect, which sign-off's extraction does not read. Sizes alone
# stopped at 0.169 ns on a memory's read data, whose long net has no cell
# to resize (run 041).
set block [ord::get_db_block]
set before [llength [$block getInsts]]
follow_edits
set setup_margin $::env(SETUP_ECO_MARGIN)
if {[worst max slow] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_gate_cloning \
    -skip_remap -skip_cell_moves -verbose
  puts "Setup ECO: worst setup slow [worst max slow] ns after repair"
}
# Recovery and clock-gating checks, which the setup repair leaves alone.
# The reset's synchronizer feeds the far address counters through some 45
# buffers and lane 0's gate enable through a two-input gate of the largest
# size on 0.14 pF, and fill taken as grounded metal took 0.41 ns of the
# latter (run 035). On paths to a reset pin or a gate enable below
# RECOVERY_ECO_MARGIN each cell is made one size stronger, and a cell
# already at its largest size gets a strong buffer after it.
proc gated_paths {margin {kind gated}} {
  set found {}
  foreach path [find_timing_paths -path_delay max -corner slow -sort_by_slack -slack_max $margin \
      -group_path_count 5000 -endpoint_path_count 1] {
    set gated [regexp {/(RESET_B|GATE)$} [get_full_name [get_property $path endpoint]]]
    if {$gated == ($kind eq "gated")} {
      lappend found $path
    }
  }
  return $found
}
proc stronger_cell {cell} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} [get_property $cell ref_name] -> base size]} {
    return ""
  }
  set best 0
  foreach lib_cell [get_lib_cells -quiet */${base}_*] {
    if {[regexp "^${base}_(\\d+)\$" [get_name $lib_cell] -> other] && $other > $size && ($best == 0 || $other < $best)} {
      set best $other
    }
  }
  expr {$best ? "${base}_$best" : ""}
}
set stronger_count 0
set buffered_count 0
set settled [dict create]
for {set round 0} {$round < 6} {incr round} {
  set resized {}
  set buffered {}
  foreach path [gated_paths $::env(RECOVERY_ECO_MARGIN)] {
    foreach point [lrange [get_property $path points] 1 end-1] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      if {[regexp {sdf|dfr|dll|lgcp|dly|tie} [get_property $cell ref_name]] || [dict exists $settled [get_full_name $cell]]} continue
      set master [stronger_cell $cell]
      if {$master ne ""} {
        dict set resized [get_full_name $cell] $master
      } elseif {![string match sg13g2_buf_* [get_property $cell ref_name]]} {
        dict set buffered [get_full_name $cell] [get_full_name [get_nets -of_objects $pin]]
      }
    }
  }
  if {![dict size $resized] && ![dict size $buffered]} break
  # A cell under dont_touch (the reset removal delay) is left as it is
  dict for {name master} $resized {
    if {[catch {replace_cell [get_cells $name] $master}]} {
      dict set settled $name 1
    } else {
      incr stronger_count
    }
  }
  dict for {name net} $buffered {
    dict set settled $name 1
    if {![catch {insert_buffer -net [get_nets $net] -buffer_cell sg13g2_buf_8 -buffer_name gate_drive -net_name gate_drive}]} {
      incr buffered_count
    }
  }
}
# On register paths below the same margin only a cell at its largest size
# that takes over 0.3 ns gets a strong buffer after it. Such a cell
# lost most to the grounded fill (a one-size XNOR on four copies of a
# CORDIC register, 0.25 ns of its 0.30 ns, run 035).
set weak {}
foreach path [gated_paths $::env(RECOVERY_ECO_MARGIN) register] {
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && $previous ne ""} {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {$arrival - $previous > 0.3 && [stronger_cell $cell] eq "" && ![dict exists $settled $name] &&
          ![regexp {sdf|dfr|dll|lgcp|dly|tie|buf} [get_property $cell ref_name]]} {
        dict set weak $name [get_full_name [get_nets -of_objects $pin]]
      }
    }
    set previous $arrival
  }
}
dict for {name net} $weak {
  dict set settled $name 1
  if {![catch {insert_buffer -net [get_nets $net] -buffer_cell sg13g2_buf_8 -buffer_name weak_drive -net_name weak_drive}]} {
    incr buffered_count
  }
}

set gated [lindex [gated_paths 100] 0]
puts [format "Recovery ECO: %d cells made stronger, %d buffers after cells at their largest size, worst recovery or gating check slow %s ns, worst setup slow %s ns" \
  $stronger_count $buffered_count [expr {$gated eq "" ? "none" : [format %.4f [get_property $gated slack]]}] [worst max slow]]

repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose
set buffers [expr {[llength [$block getInsts]] - $before}]
follow_edits -detailed -route_args [list -droute_end_iter 64 -verbose 0] \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
puts "Hold ECO: $buffers hold buffers added"

write_db $::env(ODB_OUT)
