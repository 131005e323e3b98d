# Scan chains stitched by clock tree and location after the first global
# placement
#
# Chain 15 takes the hclk flip-flops and chains 0 to 14 share the clk ones
# evenly, so no chain mixes clocks and none needs a lockup latch. The clk
# flip-flops are taken tree by tree, each tree in a serpentine through its
# own area, band by band. Stitched by location alone, a chain stepped
# between neighbouring gated trees and quadrant trees at every few flops,
# and two thirds of the layout's hold buffers sat on those hops (run 035).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set hclk_chain [expr {$chains - 1}]

# The clock port behind a clock pin, through buffers and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# The tree that will clock a clk flip-flop: its clock gate, or for a
# free-running one the quadrant whose buffer the trunk gives it
set core [$block getCoreArea]
set ::scan_middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set ::scan_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
proc clock_tree {inst x y} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
      return [[$iterm getInst] getName]
    }
  }
  return [expr {$y < $::scan_middle_y ? "south" : "north"}]_[expr {$x < $::scan_middle_x ? "west" : "east"}]
}

# Scan flip-flops by clock
set clk_flops {}
set hclk_flops {}
set trees [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set source [clock_source [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  switch -- $source {
    clk {
      lappend clk_flops [list $inst $x $y]
      dict lappend trees [clock_tree $inst $x $y] [list $inst $x $y]
    }
    hclk {
      lappend hclk_flops [list $inst $x $y]
    }
    default {
      error "scan flip-flop [$inst getName] is clocked from '$source'"
    }
  }
}

# Serpentine order: bands of SCAN_BAND um from the south, west to east in
# even bands and east to west in odd ones
proc serpentine {flops} {
  set band_height [expr {round($::env(SCAN_BAND) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {$y / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Net behind a scan input, through a buffer at the pin. The placer's port
# buffering ran while the scan inputs were still unconnected.
proc port_net {name index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $bterm connect $net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_in_buffer_$index"]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {max([$pin_box yMax], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set buffered [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm X] connect $buffered
  return $buffered
}

# The scan output takes the last flip-flop's Q through a buffer at the
# pin. Synthesis left the port on a tie cell, which the placer's buffer
# removal may have joined to the port directly.
proc stitch {chain flops} {
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$chain\]" $chain]
  foreach inst $flops {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The port leaves its tie cell, or the placer's buffer after it
  set port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$port getNet]
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    $port disconnect
  }

  # Many flip-flops have no reset, so the chain's end is gated by scan_mode
  # to keep the scan output at 0, and known, in functional operation
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate_$chain"]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $gate setLocation [$pin_box xMin] [expr {max([$pin_box yMax], [[$block getCoreArea] yMin])}]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm X] connect $gated_net

  # port buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
  $buffer setLocation [$pin_box xMin] [expr {max([$pin_box yMax], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gated_net
  set port_net [odb::dbNet_create $block "scan_out_$chain"]
  [$buffer findITerm X] connect $port_net
  $port connect $port_net
  $gate setDoNotTouch 1
  $buffer setDoNotTouch 1
}

# Trees in the serpentine order of their centres, each tree's flip-flops
# in a serpentine of their own
set centres {}
dict for {tree flops} $trees {
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    incr sum_x [lindex $flop 1]
    incr sum_y [lindex $flop 2]
  }
  lappend centres [list $tree [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
}
set ordered {}
foreach tree [serpentine $centres] {
  lappend ordered {*}[serpentine [dict get $trees $tree]]
}
set clk_chains [expr {$chains - 1}]
set total [llength $ordered]
set lengths {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $total / $clk_chains}]
  set last [expr {($chain + 1) * $total / $clk_chains - 1}]
  stitch $chain [lrange $ordered $first $last]
  lappend lengths [expr {$last - $first + 1}]
}
stitch $hclk_chain [serpentine $hclk_flops]
lappend lengths [llength $hclk_flops]

# Tie cells left without a load
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi} || [$inst isDoNotTouch]} continue
  set net [[$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

global_connect
puts "Scan chains: [llength $lengths], lengths [join $lengths { }], [dict size $trees] clk trees, $removed tie cells removed"
