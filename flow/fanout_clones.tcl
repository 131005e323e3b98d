# Clones of flip-flops with more than DATAPATH_MAX_FANOUT sinks
#
# Sinks are counted through the placement's buffers and inverters. The
# buffers and inverters of such a flip-flop are taken out, its sinks are
# split by location into groups of at most DATAPATH_CLONE_GROUP, and each
# further group gets a copy of the flip-flop at its centre. Sinks that saw
# the inverted value get one inverter of their own in each group. The
# copies share every input but the scan input with the original, and join
# the chain behind it. The bus side of the host bridge and its response
# words keep single registers, because the crossing constraints name them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(DATAPATH_CLONE_GROUP)

# The scan output gates and buffers are held against repair; they are let
# go while their chain moves to a clone, and held again at the end
set scan_out_cells {}
foreach inst [$block getInsts] {
  if {[string match scan_out_* [$inst getName]] && [$inst isDoNotTouch]} {
    lappend scan_out_cells $inst
    $inst setDoNotTouch 0
  }
}

# Leaf pins behind a net, each with the count of inverters passed (0 or 1);
# the buffers and inverters passed go to a list
proc leaf_sinks {net parity cells_name} {
  upvar $cells_name cells
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} $master] && ![$inst isDoNotTouch] && ![is_chain_pin $iterm]} {
      set inverting [string match sg13g2_inv_* $master]
      lappend cells $inst
      set output [[$inst findITerm [expr {$inverting ? "Y" : "X"}]] getNet]
      lappend leaves {*}[leaf_sinks $output [expr {$parity ^ $inverting}] cells]
    } else {
      lappend leaves [list $iterm $parity]
    }
  }
  return $leaves
}

# A scan input, or the gate of a scan output, carries the chain. A scan
# input does not count as a sink; the gate does, as any cell input.
proc is_chain_pin {iterm} {
  expr {[[$iterm getMTerm] getName] eq "SCD" || [string match scan_out_gate_* [[$iterm getInst] getName]]}
}

proc leaf_weight {leaf} {
  expr {[[[lindex $leaf 0] getMTerm] getName] eq "SCD" ? 0 : 1}
}

proc leaf_location {leaf} {
  set box [[[lindex $leaf 0] getInst] getBBox]
  list [$box xCenter] [$box yCenter]
}

# Split by location, across the wider spread, until every group fits
proc split_leaves {leaves limit} {
  set total [tcl::mathop::+ 0 {*}[lmap leaf $leaves { leaf_weight $leaf }]]
  if {$total <= $limit || [llength $leaves] < 2} {
    return [list $leaves]
  }
  set xs [lmap leaf $leaves { lindex [leaf_location $leaf] 0 }]
  set ys [lmap leaf $leaves { lindex [leaf_location $leaf] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lsort -integer -index 0 [lmap leaf $leaves { list [lindex [leaf_location $leaf] $axis] $leaf }]]
  set first {}
  set second {}
  set count 0
  foreach entry $keyed {
    set leaf [lindex $entry 1]
    if {$count < $total / 2 || ![llength $first]} {
      lappend first $leaf
      incr count [leaf_weight $leaf]
    } else {
      lappend second $leaf
    }
  }
  if {![llength $second]} {
    return [list $first]
  }
  concat [split_leaves $first $limit] [split_leaves $second $limit]
}

# Flip-flops that drive a clock gate, an asynchronous reset or a scan
# enable are control, not datapath, and keep their buffers
proc drives_control {leaves} {
  foreach leaf $leaves {
    if {[[[lindex $leaf 0] getMTerm] getName] in {RESET_B SET_B SCE GATE CLK}} {
      return 1
    }
  }
  return 0
}

# Leaves of a group onto a net, the inverted ones through an inverter at
# their centre
proc connect_group {group net name} {
  set block [ord::get_db_block]
  set inverted {}
  foreach leaf $group {
    lassign $leaf iterm parity
    if {$parity} {
      lappend inverted $iterm
      continue
    }
    $iterm disconnect
    $iterm connect $net
  }
  if {![llength $inverted]} return
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_2] "${name}_invert"]
  [$inverter findITerm A] connect $net
  set inverted_net [odb::dbNet_create $block "${name}_inverted"]
  [$inverter findITerm Y] connect $inverted_net
  set x 0
  set y 0
  foreach iterm $inverted {
    $iterm disconnect
    $iterm connect $inverted_net
    set box [[$iterm getInst] getBBox]
    incr x [$box xCenter]
    incr y [$box yCenter]
  }
  $inverter setLocation [expr {$x / [llength $inverted]}] [expr {$y / [llength $inverted]}]
  $inverter setPlacementStatus PLACED
}

# A flip-flop's net and sinks when it is wide datapath, else an empty net
proc wide_sinks {inst limit} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return {"" {} {}}
  }
  set cells {}
  set leaves [leaf_sinks $net 0 cells]
  set weight [tcl::mathop::+ 0 {*}[lmap leaf $leaves { leaf_weight $leaf }]]
  if {$weight <= $limit || [drives_control $leaves]} {
    return {"" {} {}}
  }
  list $net $leaves $cells
}

# A copy of a flip-flop adds a load to whatever drives its D, which can
# widen a flip-flop already split, so passes repeat until none is wide.
# Every copy is named after the first original, so that a copy of a copy
# still folds onto it.
set clones 0
set cloned 0
for {set pass 0} {$pass < 4} {incr pass} {
  set wide {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[string match u_host.u_bus.* [$inst getName]] || [string match u_host.u_registers.response_* [$inst getName]]} continue
    if {[lindex [wide_sinks $inst $limit] 0] ne ""} {
      lappend wide $inst
    }
  }
  if {![llength $wide]} break
  foreach inst $wide {
    lassign [wide_sinks $inst $limit] net leaves cells
    if {$net eq ""} continue
    incr cloned

    # Buffers and inverters out, with their nets
    foreach cell [lsort -unique $cells] {
      set output [[$cell findITerm [expr {[string match sg13g2_inv_* [[$cell getMaster] getName]] ? "Y" : "X"}]] getNet]
      odb::dbInst_destroy $cell
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
    }

    # The group with the chain's next flip-flop stays with the original
    set groups [split_leaves $leaves $limit]
    foreach group $groups {
      foreach leaf $group {
        if {[is_chain_pin [lindex $leaf 0]]} {
          set groups [concat [list $group] [lsearch -all -inline -not -exact $groups $group]]
        }
      }
    }
    connect_group [lindex $groups 0] $net [$inst getName]

    # The copies join the scan chain right after the original: each takes
    # the chain from the one before it, and the chain's next flip-flop moves
    # to the last copy.
    set chain_next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_chain_pin $iterm]} {
        lappend chain_next $iterm
      }
    }
    set chain_net $net
    foreach group [lrange $groups 1 end] {
      incr clones
      set name "[regsub {_clone\d+$} [$inst getName] {}]_clone$clones"
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_net eq "NULL" || $pin_name in {Q SCD} || [$pin_net getSigType] in {POWER GROUND}} continue
        [$copy findITerm $pin_name] connect $pin_net
      }
      [$copy findITerm SCD] connect $chain_net
      set copy_net [odb::dbNet_create $block "${name}_q"]
      [$copy findITerm Q] connect $copy_net
      set chain_net $copy_net
      connect_group $group $copy_net $name
      set x 0
      set y 0
      foreach leaf $group {
        lassign [leaf_location $leaf] leaf_x leaf_y
        incr x $leaf_x
        incr y $leaf_y
      }
      $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $copy setPlacementStatus PLACED
    }
    foreach iterm $chain_next {
      $iterm disconnect
      $iterm connect $chain_net
    }
  }
}
foreach inst $scan_out_cells {
  $inst setDoNotTouch 1
}
global_connect
puts "Fanout clones: $cloned flip-flops over $limit sinks in [expr {$pass}] passes, $clones copies"
