# Top pins by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set part_height [[[ord::get_db] findMaster mps_part] getHeight]

# Keep the side pins within the band, clear of its edges
set band_low [expr {([$core yMin] + $part_height) / double($dbu) + 4.0}]
set band_high [expr {([$core yMax] - $part_height) / double($dbu) - 4.0}]
set die_right [expr {[$die xMax] / double($dbu)}]

proc bus_bits { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Spread a list of pins evenly along one side of the band
proc place_side { names x low high } {
  set count [llength $names]
  set step [expr {($high - $low) / max(1, $count - 1)}]
  set y $high
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.2 0.024} \
      -force_to_die_boundary
    set y [expr {$y - $step}]
  }
  puts "Placed $count pins from [format %.2f $low] to [format %.2f $high] um"
}

# Clock on M7 at the southwest corner, where the trunk starts
set clock_x [expr {([$core xMin] / double($dbu)) + 6.0}]
place_pin -pin_name clk -layer M7 -location [list $clock_x 0] -pin_size {0.032 0.2} \
  -force_to_die_boundary

# Inputs on the west edge, configuration above samples
set west [concat \
  [bus_bits cfg_valid] [lreverse [bus_bits cfg_data*]] [bus_bits cfg_ready] \
  [bus_bits rst_n] [bus_bits scan_en] [lreverse [bus_bits scan_in*]] \
  [bus_bits smp_valid] [lreverse [bus_bits smp_data*]] [bus_bits smp_ready]]
place_side $west 0 $band_low $band_high

# Reports and scan out on the east edge
set east [concat \
  [bus_bits rpt_valid] [lreverse [bus_bits rpt_data*]] [bus_bits rpt_ready] \
  [lreverse [bus_bits scan_out*]]]
place_side $east $die_right $band_low $band_high

# Every port must have a place
set unplaced {}
foreach bterm [$block getBTerms] {
  set status [$bterm getFirstPinPlacementStatus]
  if { [$bterm getSigType] ni {POWER GROUND} && $status ni {PLACED FIXED FIRM LOCKED COVER} } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 911 "Ports without a place: $unplaced"
}
