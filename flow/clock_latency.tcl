# Clock latency at a pin, at the slow corner, midway between early and late
proc pin_clock_latency {pin} {
  set pin [get_pins $pin]
  if {[catch {with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]}]} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
  }
  if {![regexp {\(\w+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

proc mean_clock_latency {pins} {
  set values {}
  foreach pin $pins {
    set latency [pin_clock_latency $pin]
    if {$latency ne ""} {
      lappend values $latency
    }
  }
  if {![llength $values]} {
    return ""
  }
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Clock pins of the flip-flops that capture a macro's read data, through
# any buffers that repair put on the read nets
proc sram_capture_clock_pins {macro} {
  set pins {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[string match {[AB]_DOUT*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
          lappend pins "[$inst getName]/CLK"
        } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $next
  }
  lsort -unique $pins
}

# Latency of a macro's clock pins and the mean of its capture flip-flops
proc sram_clock_lead {macro} {
  set macro_pins {}
  foreach name {A_CLK B_CLK} {
    if {[$macro findITerm $name] ne "NULL"} {
      lappend macro_pins "[$macro getName]/$name"
    }
  }
  list [mean_clock_latency $macro_pins] [mean_clock_latency [sram_capture_clock_pins $macro]]
}
