# Timing after the clock tree
#
# The constraints are read again with the tree built, so that port budgets
# count from the registers' mean clock arrival. The SRAM branches are then
# brought to SRAM_CLOCK_LEAD ahead of their capture flip-flops, the
# register trees are evened out, and setup and hold are repaired at both
# corners.
set ::clock_tree_built 1
read_sdc $::env(OFDR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_latency.tcl]

set block [ord::get_db_block]

# Register clock pins below a tree root, every few taken
proc tree_clock_pins {net count} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm X] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm Q] ne "NULL"} {
          lappend found "[$inst getName]/CLK"
        }
      }
    }
    set nets $next
  }
  set step [expr {max(1, [llength $found] / $count)}]
  set taken {}
  for {set index 0} {$index < [llength $found]} {incr index $step} {
    lappend taken [lindex $found $index]
  }
  return $taken
}

# Delay cell for a gap in ns, and the pins that a step goes in front of
proc delay_cell {gap} {
  if {$gap > 0.6} {
    return sg13g2_dlygate4sd3_1
  } elseif {$gap > 0.3} {
    return sg13g2_dlygate4sd1_1
  }
  return $::env(TREE_BALANCE_CELL)
}

# One delay step in front of the input pin of a tree's driver, so that the
# strong driver still feeds the tree and only its input slows down
proc delay_step {driver gap} {
  set pin [$driver findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$driver findITerm A]
  }
  set name [$driver getName]
  unset_dont_touch [get_cells $name]
  unset_dont_touch [get_nets [[$pin getNet] getName]]
  set step [insert_buffer -buffer_cell [delay_cell $gap] -load_pins [get_pins $name/[[$pin getMTerm] getName]] \
    -buffer_name clock_delay -net_name clock_delay]
  set_dont_touch $step
  if {[regexp {^clock_} $name]} {
    set_dont_touch [get_cells $name]
  }
}

# Register trees evened out: the free-running ones behind their quadrant
# buffers and the gated ones behind their clock gates are delayed until
# each lies within TREE_BALANCE_STEP of the latest one as built
set drivers {}
foreach inst [$block getInsts] {
  if {[string match clock_registers_* [$inst getName]] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend drivers $inst
  }
}
set samples [lmap inst $drivers { tree_clock_pins [[$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]] getNet] 24 }]
set means [lmap pins $samples { mean_clock_latency $pins }]
set latest [tcl::mathfunc::max {*}$means]
foreach inst $drivers mean $means {
  puts [format "Clock tree: %-50s %.3f ns" [$inst getName] $mean]
}
for {set round 0} {$round < 12} {incr round} {
  puts [format "Clock trees: round %d, mean latency %.3f to %.3f ns" $round [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
  set added 0
  foreach inst $drivers mean $means {
    if {$mean >= $latest - $::env(TREE_BALANCE_STEP)} continue
    delay_step $inst [expr {$latest - $mean}]
    incr added
  }
  if {!$added} break
  estimate_parasitics -placement
  set means [lmap pins $samples { mean_clock_latency $pins }]
}

# SRAM branches
foreach inst [$block getInsts] {
  if {![string match clock_sram_* [$inst getName]]} continue
  set branch [[$inst findITerm X] getNet]
  foreach iterm [$branch getITerms] {
    if {[$iterm isInputSignal]} {
      set macro [$iterm getInst]
    }
  }
  for {set step 0} {$step < 12} {incr step} {
    lassign [sram_clock_lead $macro] macro_latency flop_latency
    set lead [expr {$flop_latency - $macro_latency}]
    puts [format "SRAM clock: %-45s macro %.3f flops %.3f lead %.3f" [$macro getName] $macro_latency $flop_latency $lead]
    if {$lead < $::env(SRAM_CLOCK_LEAD) + $::env(TREE_BALANCE_STEP)} break
    delay_step $inst [expr {$lead - $::env(SRAM_CLOCK_LEAD)}]
    estimate_parasitics -placement
  }
}

# Reset synchronizer against rst_n in shift
# In shift scan_mode bypasses the synchronizer and rst_n is timed as an
# ordinary input, so its direct path into the synchronizer's own reset pins
# needs removal margin that the functional constraints never ask for. One
# delay cell in front of those pins gives it. The functional bound on that
# path is a whole clk period.
# Placement may have buffered one of the pins, so there is a delay cell for
# each net that reaches them.
set reset_nets {}
foreach pin [get_pins -quiet u_reset_sync.*_stage*/RESET_B] {
  dict lappend reset_nets [get_full_name [get_nets -of $pin]] $pin
}
dict for {net pins} $reset_nets {
  set_dont_touch [insert_buffer -buffer_cell $::env(RESET_REMOVAL_CELL) -load_pins $pins \
    -buffer_name reset_removal -net_name reset_removal]
}

# Setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper

# Slew and fanout on routed estimates
# Setup repair takes out buffers of the slew and fanout repair, and wires
# estimated from global routes then put about 2,000 nets over the slew
# margin. Repaired only after the first global route, their 1,000 buffers
# were routed without rip-up, 40 tracks over capacity. A trial route here
# lets the repair put them in before the first route of the next stage.
source [file join [file dirname [info script]] routing_layers.tcl]
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
