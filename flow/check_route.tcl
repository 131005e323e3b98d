# Routed layout against the rules that CI holds it to: every net routed, no
# router DRC marker, every endpoint constrained, supplies and macros legal
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_IN)
read_sdc $::env(SDC_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set failures {}
proc result {passed label figure} {
  global failures
  puts [format "%s %-36s %s" [expr {$passed ? "ok  " : "FAIL"}] $label $figure]
  if {!$passed} {
    lappend failures $label
  }
}

# Wiring
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
result [expr {$unrouted == 0}] "unrouted nets" $unrouted

set markers 0
if {[file exists $::env(DRC_REPORT)]} {
  set report [open $::env(DRC_REPORT)]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
result [expr {[file exists $::env(DRC_REPORT)] && $markers == 0}] "router DRC markers" $markers

# Supplies and placement
foreach net {VDD VSS} {
  result [expr {![catch {check_power_grid -net $net}]}] "$net grid connected" ""
}
result [expr {![catch {check_placement}]}] "legal placement, macros included" ""

# Constraints
with_output_to_variable unconstrained {check_setup -unconstrained_endpoints}
set count 0
regexp {(\d+) unconstrained} $unconstrained -> count
result [expr {$count == 0}] "unconstrained endpoints" $count

# Slack at both corners, for the record: sign-off's own extraction judges
# it, and this one read up to 0.1 ns lower on multiplier paths
foreach {kind side} {setup max hold min} {
  with_output_to_variable text [list report_worst_slack -$side -digits 3]
  regexp {([-\d.]+)\s*$} [string trim $text] -> slack
  puts [format "info %-36s %.3f ns" "$kind slack, slow and fast" $slack]
}

if {[llength $failures]} {
  puts "[llength $failures] failed: [join $failures {, }]"
  exit 1
}
puts "0 failed"
