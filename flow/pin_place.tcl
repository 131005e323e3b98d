# Pin placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_middle [expr {[$die xCenter] / double($dbu)}]

# Port bits of each pattern, in bit order
proc port_bits {patterns} {
  set bits {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] || [string match "$pattern\\\[*\\\]" $name]} {
        regexp {\[(\d+)\]$} $name -> index
        lappend found [list [expr {[info exists index] ? $index : 0}] $name]
        unset -nocomplain index
      }
    }
    foreach bit [lsort -integer -index 0 $found] {
      lappend bits [lindex $bit 1]
    }
  }
  return $bits
}

proc place_column {pins x middle step} {
  set y [expr {$middle - ([llength $pins] - 1) * $step / 2.0}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer Metal3 -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

# ADC bus west and results east, at mid-height
set side_step 2.52
place_column [port_bits {adc_valid adc_sweep adc_beat_i adc_beat_q adc_aux_i adc_aux_q}] 0 [expr {$die_top / 2}] $side_step
place_column [port_bits {res_valid res_data}] $die_right [expr {$die_top / 2}] $side_step

# South edge, in the gap between lanes 1 and 2: the bus west of clk, the
# resets, hclk and test ports east of it, on Metal2 and Metal4 in turn
set south_step 0.96
set west_pins [port_bits {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready ahb_hrdata ahb_hreadyout ahb_hresp}]
set east_pins [port_bits {rst_n hclk hresetn scan_en scan_mode scan_in scan_out}]
set clock_x [expr {$die_middle + $::env(CLOCK_PIN_OFFSET)}]
set x [expr {$clock_x - [llength $west_pins] * $south_step}]
set layer 0
foreach pin [concat $west_pins clk $east_pins] {
  place_pin -pin_name $pin -layer [lindex {Metal2 Metal4} $layer] -location [list $x 0] -force_to_die_boundary
  set layer [expr {1 - $layer}]
  set x [expr {$x + $south_step}]
}
puts "Pins: [llength [$block getBTerms]] placed, clk at x = [format %.2f $clock_x]"
