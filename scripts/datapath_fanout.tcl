# Sinks of every datapath flip-flop, counted through buffers and inverters
set check_parasitics 0
source [file join [file dirname [info script]] timing_setup.tcl]

set limit 24

# Kinds of load pin. A flip-flop that reaches a clock pin, a clock gate, an
# asynchronous set or reset, or a scan enable drives a clock, reset or test
# net and is not datapath. Scan data inputs and antenna diodes are not
# counted as sinks, because they only carry the chain or protect the gate.
set master_kind [dict create]
proc master_kind {master} {
  global master_kind
  set name [$master getName]
  if {[dict exists $master_kind $name]} {
    return [dict get $master_kind $name]
  }
  set kind logic
  if {[$master isBlock]} {
    set kind macro
  } else {
    set cell [get_lib_cells -quiet */$name]
    if {$cell eq ""} {
      set kind unknown
    } elseif {[get_property $cell is_clock_gate]} {
      set kind clock_gate
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set kind buffer
    } elseif {[get_property $cell is_sequential]} {
      set kind register
    } elseif {![llength [lsearch -all -inline -exact [lmap mterm [$master getMTerms] {$mterm getIoType}] OUTPUT]]} {
      set kind diode
    }
  }
  dict set master_kind $name $kind
  return $kind
}

proc pin_role {iterm} {
  set inst [$iterm getInst]
  set kind [master_kind [$inst getMaster]]
  set pin [[$iterm getMTerm] getName]
  switch $kind {
    diode { return skip }
    unknown { return unknown }
    clock_gate { return control }
  }
  if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin in {CLK A_CLK B_CLK}} {
    return control
  }
  switch $pin {
    RESET_B - SET_B - SCE { return control }
    SCD { return skip }
  }
  return data
}

# Loads of a net, followed through buffers and inverters
proc count_sinks {net visited_name} {
  upvar $visited_name visited
  set data 0
  set control 0
  set unknown 0
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $visited [$net getId]]} continue
    dict set visited [$net getId] 1
    incr data [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[master_kind [$inst getMaster]] eq "buffer"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend stack [$output getNet]
          }
        }
        continue
      }
      switch [pin_role $iterm] {
        data { incr data }
        control { incr control }
        unknown { incr unknown }
      }
    }
  }
  return [list $data $control $unknown]
}

set datapath 0
set control_flops 0
set worst_sinks 0
set worst_flop ""
set worst_direct 0
set over {}
set unknown_loads 0
foreach inst [$block getInsts] {
  if {[master_kind [$inst getMaster]] ne "register"} continue
  set data 0
  set control 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set worst_direct [expr {max($worst_direct, [llength [$net getITerms]] + [llength [$net getBTerms]] - 1)}]
    set visited [dict create]
    lassign [count_sinks $net visited] pin_data pin_control pin_unknown
    incr data $pin_data
    incr control $pin_control
    incr unknown_loads $pin_unknown
  }
  if {$control} {
    incr control_flops
    continue
  }
  incr datapath
  if {$data > $worst_sinks} {
    set worst_sinks $data
    set worst_flop [string map {\\ ""} [$inst getName]]
  }
  if {$data > $limit} {
    lappend over [list [string map {\\ ""} [$inst getName]] $data]
  }
}

puts "datapath flip-flops: $datapath, clock, reset and test flip-flops: $control_flops"
puts "largest datapath fanout: $worst_sinks sinks at $worst_flop (limit $limit)"
puts "largest direct fanout of any flip-flop net: $worst_direct"
foreach item [lrange [lsort -integer -decreasing -index 1 $over] 0 19] {
  puts [format "  %4d  %s" [lindex $item 1] [lindex $item 0]]
}
puts "datapath fanout: [llength $over] flip-flops over $limit sinks, $check_db"

if {$datapath == 0} {
  check_fail "no datapath flip-flop found in $check_db"
}
if {$unknown_loads} {
  check_fail "$unknown_loads loads on cells without a Liberty view"
}
if {[llength $over]} {
  check_fail "[llength $over] datapath flip-flops drive more than $limit sinks"
}
puts "PASS: datapath fanout"
