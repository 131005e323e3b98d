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

set clock_wires 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    puts $out "CLOCK [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    incr clock_wires
  }
}
close $out
puts "Fill context: [llength [$block getInsts]] instances, $clock_wires clock wire segments"
