# mps_part banks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Find the four banks, in name order
set by_name {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} { dict set by_name [$inst getName] $inst }
}
set banks [lmap name [lsort -dictionary [dict keys $by_name]] { dict get $by_name $name }]
if {[llength $banks] != 4} { error "macros.tcl: [llength $banks] banks, 4 expected" }
set master [[lindex $banks 0] getMaster]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]

# Two facing pairs in the middle, pins (west edge at R0) toward a channel
# of logic in each pair and backs together between the pairs.
#
# The pins are reached on M4 from the 1.5 um halo in front of them. Each M5
# strap pair of the grid stands on a wall of M2-M5 via stacks across the
# rows, so a strap close in front of a pin column leaves the router a pocket
# too narrow for the column's escapes: in an earlier floorplan the banks with
# a strap 1.9 and 2.6 um in front of their pins failed detailed routing and
# those with 4.3 and 5.0 um routed. Each bank therefore stands with a strap
# pair over its own pin edge, 0.15 um inside it, so that the next strap in
# front is 4.9 um away. The channels are five strap pitches (26.4 um) and the
# backs three pitches apart. The pin centres sit on M4 tracks.
source [file join [file dirname [info script]] straps.tcl]
set inside [expr {round(0.15 * $dbu)}]
set pair [m5_pair_width $block]
set width_dbu [$master getWidth]
set pitches_channel 5
set pitches_back 3

# The first pin's centre above the bank's origin, and the M4 track grid
set pin_box [lindex [[lindex [[$master findMTerm {rd_out[0]}] getMPins] 0] getGeometry] 0]
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set m4 [[$block getTech] findLayer M4]
set grid [$block findTrackGrid $m4]
lassign [$grid getGridPatternY 0] track_origin track_count track_step

# Strap pair k0 over bank 0's pin edge, chosen to centre the block
set core_mid [expr {[$core xMin] + [$core dx] / 2}]
set span_west [expr {$width_dbu - $pair - $inside}]
set pitch_dbu [expr {round($::m5_strap_pitch * $dbu)}]
set k_span [expr {2 * $pitches_channel + $pitches_back}]
set block_dbu [expr {$span_west + $k_span * $pitch_dbu - $inside + $width_dbu}]
set k0 [expr {int(round((($core_mid - $block_dbu / 2 + $span_west) - [m5_strap_left $block 0]) / double($pitch_dbu)))}]
set ks [list $k0 [expr {$k0 + $pitches_channel}] [expr {$k0 + $pitches_channel + $pitches_back}] [expr {$k0 + $k_span}]]
set orients {MY R0 MY R0}

# Bottom edge: centred, with the pin centres on M4 tracks
set bottom_goal [expr {[$core yMin] + ([$core dy] - [$master getHeight]) / 2}]
set bottom [expr {$track_origin - $pin_centre + $track_step * round(($bottom_goal - $track_origin + $pin_centre) / double($track_step))}]

set left_edges {}
foreach inst $banks k $ks orient $orients {
  set strap [m5_strap_left $block $k]
  if {$orient eq "MY"} {
    set x [expr {$strap + $pair + $inside - $width_dbu}]
  } else {
    set x [expr {$strap - $inside}]
  }
  lappend left_edges $x
  place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$bottom / double($dbu)}]] -orientation $orient -exact
}
foreach a [lrange $left_edges 0 end-1] b [lrange $left_edges 1 end] {
  if {$b < $a + $width_dbu} { error "macros.tcl: banks overlap at [expr {$b / double($dbu)}] um" }
}
set left [expr {[lindex $left_edges 0] / double($dbu)}]
set block_width [expr {([lindex $left_edges end] + $width_dbu - [lindex $left_edges 0]) / double($dbu)}]
utl::info FLW 904 "Banks: four at [format %.3f $left] [format %.3f [expr {$bottom / double($dbu)}]], block [format %.2f $block_width] um wide."

# Guide the lanes around the perimeter
source [file join [file dirname [info script]] lanes.tcl]
