# Clones of flip-flops with more than DATAPATH_MAX_FANOUT sinks
#
# Sinks are counted through the placement's repair buffers. The buffers of
# such a flip-flop are taken out, its sinks are split by location into
# groups of at most DATAPATH_MAX_FANOUT, and each further group gets a
# copy of the flip-flop at its centre. The copies share every input with
# the original, so in shift they load the same bit and leave the chain as
# it was. The next flip-flop of the chain stays on the original.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(DATAPATH_MAX_FANOUT)

# Sink pins behind a net, through buffers; the buffers found go to a list
proc buffered_sinks {net buffers_name} {
  upvar $buffers_name buffers
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend buffers $inst
      lappend sinks {*}[buffered_sinks [[$inst findITerm X] getNet] buffers]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Sinks an inverter stands for, counted through further buffers and inverters
proc sink_weight {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    return 0
  }
  if {![regexp {^sg13g2_(buf|inv)_} $master]} {
    return 1
  }
  set weight 0
  foreach load [[[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet] getITerms] {
    if {[$load isInputSignal]} {
      incr weight [sink_weight $load]
    }
  }
  return $weight
}

proc sink_location {iterm} {
  set box [[$iterm getInst] getBBox]
  list [$box xCenter] [$box yCenter]
}

# Split by location, across the wider spread, until every group fits
proc split_sinks {sinks limit} {
  set total [tcl::mathop::+ 0 {*}[lmap iterm $sinks { sink_weight $iterm }]]
  if {$total <= $limit || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set xs [lmap iterm $sinks { lindex [sink_location $iterm] 0 }]
  set ys [lmap iterm $sinks { lindex [sink_location $iterm] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lsort -integer -index 0 [lmap iterm $sinks { list [lindex [sink_location $iterm] $axis] $iterm }]]
  set first {}
  set second {}
  set count 0
  foreach entry $keyed {
    set iterm [lindex $entry 1]
    if {$count < $total / 2 || ![llength $first]} {
      lappend first $iterm
      incr count [sink_weight $iterm]
    } else {
      lappend second $iterm
    }
  }
  if {![llength $second]} {
    return [list $first]
  }
  concat [split_sinks $first $limit] [split_sinks $second $limit]
}

# Flip-flops that drive a clock gate, an asynchronous reset or a scan
# enable are control, not datapath, and keep their repair buffers
proc drives_control {sinks} {
  foreach iterm $sinks {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {RESET_B SET_B SCE GATE CLK}} {
      return 1
    }
  }
  return 0
}

set wide {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [string match u_host.* [$inst getName]]} continue
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} continue
  set buffers {}
  set sinks [buffered_sinks $net buffers]
  set weight [tcl::mathop::+ 0 {*}[lmap iterm $sinks { sink_weight $iterm }]]
  if {$weight > $limit && ![drives_control $sinks]} {
    lappend wide [list $inst $net $sinks $buffers]
  }
}

set clones 0
foreach entry $wide {
  lassign $entry inst net sinks buffers

  # Sinks back onto the flip-flop's own net, buffers out
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  foreach buffer $buffers {
    set buffer_net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
  }

  # The group with the chain's next flip-flop stays with the original
  set groups [split_sinks $sinks $limit]
  foreach group $groups {
    foreach iterm $group {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set groups [concat [list $group] [lsearch -all -inline -not -exact $groups $group]]
      }
    }
  }

  foreach group [lrange $groups 1 end] {
    incr clones
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone$clones"]
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [[$iterm getMTerm] getName] eq "Q" || [$pin_net getSigType] in {POWER GROUND}} continue
      [$copy findITerm [[$iterm getMTerm] getName]] connect $pin_net
    }
    set copy_net [odb::dbNet_create $block "[$inst getName]_clone$clones"]
    [$copy findITerm Q] connect $copy_net
    set x 0
    set y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $copy_net
      lassign [sink_location $iterm] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $copy setPlacementStatus PLACED
  }
}
global_connect
puts "Fanout clones: [llength $wide] flip-flops over $limit sinks, $clones copies"
