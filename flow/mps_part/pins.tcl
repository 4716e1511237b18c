# mps_part pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_middle [expr {($die_left + $die_right) / 2}]

# Put a row of pins on the north edge (M5, west to east) or the east
# edge (M4, north to south), each on a track of its layer
proc place_pin_row {names edge start pitch} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die_right [expr {[$die xMax] / double($dbu)}]
  set die_top [expr {[$die yMax] / double($dbu)}]
  set position $start
  foreach name $names {
    if {$edge eq "north"} {
      set x [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]
      place_pin -pin_name $name -layer M5 -location [list $x $die_top] -pin_size {0.024 0.384} -force_to_die_boundary
      set position [expr {$position + $pitch}]
    } else {
      set y [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]
      place_pin -pin_name $name -layer M4 -location [list $die_right $y] -pin_size {0.384 0.024} -force_to_die_boundary
      set position [expr {$position - $pitch}]
    }
  }
}

# Bus bits, lowest first
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# Clock tap at the middle of the north edge
place_pin_row clk north $die_middle 0

# Delay line in at the northeast corner, bit 0 nearest the corner
set line_pitch 0.192
set line_in [lreverse [concat [bus dl_in_sample 32] [bus dl_in_tag 2]]]
set line_start [expr {$die_right - 1.0 - $line_pitch * ([llength $line_in] - 1)}]
place_pin_row $line_in north $line_start $line_pitch

# Delay line out on the east edge below the same corner
set line_out [concat [bus dl_out_sample 32] [bus dl_out_tag 2]]
place_pin_row $line_out east [expr {$die_top - 1.0}] $line_pitch

# Control, code, candidates and scan along the inner half of the north edge
set control [concat rst_n scan_en [bus scan_in 8] [bus scan_out 8] \
  [bus cl_cmd 2] cl_valid cl_done [bus cl_data 34] cg_job [bus cg_code 4]]
set control_start [expr {$die_middle + 2.0}]
set control_pitch [expr {($line_start - 2.0 - $control_start) / ([llength $control] - 1)}]
place_pin_row $control north $control_start $control_pitch

utl::info FLW 903 "Pins: [llength [$block getBTerms]] placed by edge."
