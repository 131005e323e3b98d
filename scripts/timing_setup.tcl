# Layout, constraints and parasitics for the timing checks of one mode and corner
#
# CHECK_DB is a stage database (.odb) or DEF, CHECK_LIBS the Liberty files of
# the corner, CHECK_SDC the mode's constraints. CHECK_SPEF, where it names a
# file, takes the place of extraction.

proc check_fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {CHECK_DB CHECK_LIBS CHECK_SDC CHECK_MODE CHECK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_fail "$name is not set"
  }
}
set check_db $::env(CHECK_DB)
set check_mode $::env(CHECK_MODE)
set check_corner $::env(CHECK_CORNER)
foreach file [list $check_db $::env(CHECK_SDC) {*}$::env(CHECK_LIBS)] {
  if {![file readable $file]} {
    check_fail "cannot read $file"
  }
}

# Libraries and layout
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if {[file extension $check_db] eq ".def"} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $check_db
} else {
  read_db $check_db
}
set block [ord::get_db_block]

# Constraints
# The functional SDC leaves scan_en free only when the flow asks for it, so
# make sure that request does not leak in from the caller.
unset -nocomplain ::env(OFDR_SCAN_ENABLE_FREE)
read_sdc $::env(CHECK_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# A layout counts as routed once its signal nets carry wires
set routed 0
set looked 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
  if {[incr looked] >= 2000} break
}

# Parasitics
if {[info exists check_parasitics] && !$check_parasitics} {
  set parasitics "not needed"
} elseif {[info exists ::env(CHECK_SPEF)] && [file readable $::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "SPEF $::env(CHECK_SPEF)"
} elseif {$routed} {
  set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  set spef [file join $::env(CHECK_WORK) $check_corner.spef]
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# A built tree has only a few buffers on the clock port's net. Without one the
# clocks stay ideal, because a propagated clock on an unbuffered net means nothing.
set clock_tree_built 1
foreach port {clk hclk} {
  set net [[$block findBTerm $port] getNet]
  if {[llength [$net getITerms]] > 16} {
    set clock_tree_built 0
  }
}
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

puts "layout: $check_db ([expr {$routed ? "routed" : "not routed"}], parasitics $parasitics)"
puts "mode $check_mode from $::env(CHECK_SDC), corner $check_corner, clocks [expr {$clock_tree_built ? "propagated" : "ideal, no tree yet"}]"
