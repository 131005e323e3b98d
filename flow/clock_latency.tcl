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

# Clock pins of the flip-flops that capture a macro's read data
proc sram_capture_clock_pins {macro} {
  set pins {}
  foreach iterm [$macro getITerms] {
    if {![string match {[AB]_DOUT*} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      set clock [[$load getInst] findITerm CLK]
      if {[$load isInputSignal] && $clock ne "NULL"} {
        lappend pins "[[$load getInst] getName]/CLK"
      }
    }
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
