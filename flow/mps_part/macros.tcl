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
# of logic in each pair and backs together between the pairs. The channel
# leaves rows of 14 um or more between the row halos, so that they get taps.
set channel 18.0
set block_width [expr {4 * $bank_width + 2 * $channel}]
set site 0.054
set row 0.27
set left [expr {$core_left + $site * round(($core_width - $block_width) / 2 / $site)}]
set bottom [expr {$core_bottom + $row * round(($core_height - $bank_height) / 2 / $row)}]
set offsets [list 0 [expr {$bank_width + $channel}] [expr {2 * $bank_width + $channel}] [expr {3 * $bank_width + 2 * $channel}]]
set orients {MY R0 MY R0}

foreach inst $banks offset $offsets orient $orients {
  set x [expr {$left + $site * round($offset / $site)}]
  place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orient -exact
}
utl::info FLW 904 "Banks: four at [format %.2f $left] [format %.2f $bottom], block [format %.2f $block_width] um wide."

# Guide the lanes around the perimeter
source [file join [file dirname [info script]] lanes.tcl]
