# Clock trunk from the clk pin to the four quadrants
#
# The trunk is an H fed from the south pin gap: a root buffer at the pin, a
# centre buffer, a west and an east buffer at
# mid-height, and one tap buffer in the middle of each quadrant. The tree
# builder then works only below the taps. Each SRAM hangs on a short branch
# from a west or east memory arm beside the centre, so that its clock pin is
# ahead of the capture flip-flops, which sit several levels further down.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set middle_x [expr {($core_left + $core_right) / 2}]
set middle_y [expr {($core_bottom + $core_top) / 2}]
set quarter_x [expr {($core_right - $core_left) / 4}]
set quarter_y [expr {($core_top - $core_bottom) / 4}]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]

# A point moved out of any macro and its halo, to the nearer side
proc clear_of_macros {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {$::env(MACRO_HALO) + 5.0}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu) - $halo}]
    set right [expr {[$box xMax] / double($dbu) + $halo}]
    set bottom [expr {[$box yMin] / double($dbu) - $halo}]
    set top [expr {[$box yMax] / double($dbu) + $halo}]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
        [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  list $x $y
}

proc trunk_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [clear_of_macros $x $y] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  # A net never shares its name with a cell, which a netlist forbids
  set output_net [odb::dbNet_create $block ${name}_clock]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  puts [format "  %-22s %8.1f %8.1f" $name $x $y]
  return $output_net
}

# Sinks of the clk pin
set port_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
puts "Clock trunk: [llength $sinks] sinks on clk"
foreach iterm $sinks {
  $iterm disconnect
}

# Root at the pin, centre
set pin_box [lindex [[$block findBTerm clk] getBPins] 0]
set pin_x [expr {[[$pin_box getBBox] xCenter] / double($dbu)}]
set root [trunk_buffer clock_trunk_root $pin_x [expr {$core_bottom + 10}] $port_net]
set centre [trunk_buffer clock_trunk_centre $middle_x $middle_y $root]

# Arms and quadrant taps. The SRAM branches hang on memory arms of their
# own, fed by the root and placed beside the centre: on the register arms
# they took the arms' load to 0.47 pF, and the taps' input slew to 0.37 ns,
# which every register's clock paid. Placed at the pin instead, their
# double-width wires crowded the gap's mouth between the spectrum memories
# (11 tracks of overflow). The repair below the tree then delays each
# branch until its macro leads its capture flip-flops by SRAM_CLOCK_LEAD.
set arms [dict create]
set memory_arms [dict create]
set taps [dict create]
foreach side {west east} sign {-1 1} {
  set arm_x [expr {$middle_x + $sign * $quarter_x}]
  dict set arms $side [list $arm_x [trunk_buffer clock_trunk_$side $arm_x $middle_y $centre]]
  dict set memory_arms $side [trunk_buffer clock_memory_$side [expr {$middle_x + $sign * 20}] [expr {$middle_y - 20}] $root]
  foreach half {south north} vertical {-1 1} {
    set tap_y [expr {$middle_y + $vertical * $quarter_y}]
    dict set taps ${half}_$side [trunk_buffer clock_tap_${half}_$side $arm_x $tap_y [lindex [dict get $arms $side] 1]]
  }
}

# Sinks by quadrant. Clock gates hang on the tap itself, so that their own
# trees start at the trunk, and the free-running flip-flops on one buffer
# behind the tap. SRAM clock pins get a branch of their own from the arm.
set branches {}
set registers {}
set gates {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [expr {[$box xCenter] / double($dbu)}]
  set y [expr {[$box yCenter] / double($dbu)}]
  set side [expr {$x < $middle_x ? "west" : "east"}]
  set quadrant [expr {$y < $middle_y ? "south" : "north"}]_$side
  if {[[$inst getMaster] isBlock]} {
    set name [$inst getName]
    if {![dict exists $branches $name]} {
      set pin_y [expr {[$box yMin] / double($dbu) + ([$inst getOrient] eq "MX" ? [$box dy] / double($dbu) : 0)}]
      set pin_y [expr {$pin_y + ([$inst getOrient] eq "MX" ? $::env(MACRO_HALO) + 5 : -$::env(MACRO_HALO) - 5)}]
      set branch_name clock_sram_[dict size $branches]
      dict set branches $name [trunk_buffer $branch_name $x $pin_y [dict get $memory_arms $side]]
    }
    $iterm connect [dict get $branches $name]
  } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates [list $iterm $x $y]
  } else {
    if {![dict exists $registers $quadrant]} {
      set tap_box [[lindex [[dict get $taps $quadrant] getITerms] 0] getBBox]
      dict set registers $quadrant [trunk_buffer clock_registers_$quadrant \
        [expr {[$tap_box xCenter] / double($dbu) + 10}] [expr {[$tap_box yCenter] / double($dbu)}] [dict get $taps $quadrant]]
    }
    $iterm connect [dict get $registers $quadrant]
  }
}
foreach {name net} $branches {
  puts "  $name on [$net getName]"
}

# Each clock gate goes to the nearest tap that is still under the fanout
# limit. The transform's gates crowd the north-east, so some of them spill
# to the north-west tap.
proc tap_distance {tap x y} {
  set box [[lindex [$tap getITerms] 0] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {abs([$box xCenter] / double($dbu) - $x) + abs([$box yCenter] / double($dbu) - $y)}
}
foreach gate [lsort -real -index 0 [lmap gate $gates {
  lassign $gate iterm x y
  list [tcl::mathfunc::min {*}[lmap tap [dict values $taps] { tap_distance $tap $x $y }]] {*}$gate
}]] {
  lassign $gate distance iterm x y
  set ranked [lsort -real -index 0 [lmap {quadrant tap} $taps { list [tap_distance $tap $x $y] $tap }]]
  foreach choice $ranked {
    set tap [lindex $choice 1]
    if {[llength [$tap getITerms]] - 1 < $::env(CLOCK_TREE_FANOUT)} {
      $iterm connect $tap
      break
    }
  }
}
foreach {quadrant net} $taps {
  set loads [expr {[llength [$net getITerms]] - 1}]
  puts "  clock_tap_$quadrant drives $loads loads"
  if {$loads > $::env(CLOCK_TREE_FANOUT)} {
    error "clock_tap_$quadrant drives $loads loads, over the fanout limit of $::env(CLOCK_TREE_FANOUT)"
  }
}

# Non-default rule on the trunk, and the tree builder's own work
create_ndr -name clock_trunk -spacing *2 -width *2
set trunk_nets [list $root $centre [lindex [dict get $arms west] 1] [lindex [dict get $arms east] 1] \
  {*}[dict values $memory_arms]]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|tap|memory|sram|registers)_} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
global_connect

# Tree nets: the free-running registers, every gated clock, and hclk
set tree_nets [lmap net [dict values $registers] { $net getName }]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}
lappend tree_nets [[[$block findBTerm hclk] getNet] getName]

set ::env(CTS_ARGS) [list -clk_nets $tree_nets -buf_list $::env(CLOCK_TREE_BUFFERS) \
  -sink_clustering_size $::env(CLOCK_TREE_FANOUT) -max_skew $::env(CLOCK_TREE_MAX_SKEW) -apply_ndr none]
puts "Clock trunk: [llength $tree_nets] nets for the tree builder"
