# Scan flip-flops in place of the plain ones
#
# The kit's scan twins have two more pins than the plain flip-flops, so each
# is a new instance under the old name. The chains are stitched after the
# first global placement: until then each SCD takes its own Q, which holds
# the flip-flop in shift. The synchronizers' first stages stay plain.
set block [ord::get_db_block]
set twins [dict create {*}$::env(SCAN_TWINS)]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $twins $plain]} continue
  set name [$inst getName]
  if {[string match $::env(SCAN_EXCLUDE) $name]} {
    incr kept
    continue
  }

  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $twins $plain]] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    [$scan findITerm [[$iterm getMTerm] getName]] connect $net
  }
  odb::dbInst_destroy $inst

  set q [$scan findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "${name}_q"]
  }
  [$scan findITerm SCD] connect [$q getNet]
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flip-flops swapped, $kept synchronizer first stages kept plain"

# Exceptions on the replaced flip-flops went with them, so read the
# constraints again onto the new instances
read_sdc $::env(OFDR_SDC)
