# Die, macros and clock wires for the metal fill, one box a line in database units
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set out [open $::env(CONTEXT_OUT) w]

set die [$block getDieArea]
puts $out "DIE - [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "MACRO - [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# Clock wires. The trunk (nets on the trunk's non-default rule) and the tap
# nets that it drives are marked apart, since their delay is the largest
# share of the insertion and fill over them counts on every register.
set clock_wires 0
set trunk_wires 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  set kind CLOCK
  set driver [$net getFirstOutput]
  if {[$net getNonDefaultRule] ne "NULL" || \
      ($driver ne "NULL" && [regexp {^clock_(trunk|tap)_} [[$driver getInst] getName]])} {
    set kind TRUNK
  }
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    puts $out "$kind [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    if {$kind eq "TRUNK"} {
      incr trunk_wires
    } else {
      incr clock_wires
    }
  }
}
close $out
puts "Fill context: [llength [$block getInsts]] instances, $clock_wires clock and $trunk_wires trunk wire segments"
