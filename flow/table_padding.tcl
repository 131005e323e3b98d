# Room around the twiddle tables
# The transform's twiddle tables are gates, dense in pins, and the largest
# of them filled Metal2 and Metal4 above the records. Every cell in their
# cones gets TABLE_PAD_SITES more sites on both sides, so that global
# placement spreads them.
set table_cells {}
foreach cell [get_cells -quiet [get_fanin -to [get_pins -quiet {u_fft.u_twiddle*weight_*/D}] -flat -only_cells]] {
  if {![string match "*df*" [get_property $cell ref_name]]} {
    lappend table_cells $cell
  }
}
if {![llength $table_cells]} {
  error "no twiddle table cells found"
}
set_placement_padding -instances $table_cells -left $::env(TABLE_PAD_SITES) -right $::env(TABLE_PAD_SITES)
puts "Twiddle tables: [llength $table_cells] cells padded by $::env(TABLE_PAD_SITES) sites"
