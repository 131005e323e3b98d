# Parasitics of the routed block, scaled to each corner as sign-off does
#
# The layout tool's own extraction put clock arrivals 10 to 25 ps later than
# sign-off's at the slow corner, so the views are extracted with OpenROAD's,
# on the final DEF.
set out $::env(VIEWS_DIR)
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# The extraction reads no fill. For the fill's bound on timing the fill is
# turned into the wires of one grounded net, which the extraction does read.
if {[info exists ::env(FILL_AS_GROUND)] && $::env(FILL_AS_GROUND)} {
  set block [ord::get_db_block]
  set ground [odb::dbNet_create $block fill_ground]
  $ground setSpecial
  $ground setSigType GROUND
  set wire [odb::dbSWire_create $ground ROUTED]
  set fills [$block getFills]
  foreach fill $fills {
    set rect [$fill getRect]
    odb::dbSBox_create $wire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
    odb::dbFill_destroy $fill
  }
  puts "Fill as grounded wires: [llength $fills] shapes"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/ofdr.spef.raw

# The kit has one extraction model. Sign-off scales its capacitance by 1.12
# for the slow corner and by 0.88 for the fast one and keeps resistance as
# extracted, so each corner's view is scaled the same way. The date is left
# out, so that the same layout gives the same file.
foreach {corner scale} {slow 1.12 typical 1 fast 0.88} {
  set raw [open $out/ofdr.spef.raw]
  set spef [open $out/ofdr_$corner.spef w]
  while {[gets $raw line] >= 0} {
    if {[regexp {^\*DATE } $line]} {
      set line {*DATE ""}
    }
    if {[regexp {^\*C_UNIT (\S+) (\S+)} $line -> value unit]} {
      puts $spef "*C_UNIT [expr {$value * $scale}] $unit"
      break
    }
    puts $spef $line
  }
  fcopy $raw $spef
  close $raw
  close $spef
}
file delete $out/ofdr.spef.raw
