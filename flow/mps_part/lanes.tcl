# mps_part lane guides

# Lane registers are found by name: the lane's own flops and clock gate,
# and its stage of the delay line, whose flops are numbered across the
# packed stages
set lane_patterns {
  {{^g_lane\[([0-9]+)\]\.u_lane[./]} 1}
  {{^u_delay_line[./]stage_sample\[([0-9]+)\]} 32}
  {{^u_delay_line[./]stage_tag\[([0-9]+)\]} 2}
  {{^u_delay_line[./]tail_} last}
}
set ring_fill 0.60

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
set width [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]

# Seed each lane with its registers
set lane_of [dict create]
set lane_count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_lane\[([0-9]+)\]} $name -> lane]} { set lane_count [expr {max($lane_count, $lane + 1)}] }
}
set queue {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach entry $lane_patterns {
    lassign $entry pattern divisor
    if {![regexp $pattern $name -> index]} continue
    dict set lane_of $inst [expr {$divisor eq "last" ? $lane_count - 1 : $index / $divisor}]
    if {$divisor eq "1"} { lappend queue $inst }
    break
  }
}

# Add the logic that feeds each lane's own registers, back to the
# previous registers, so that a flat netlist groups as a hierarchical one
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock] || [string match TIE* [$master getName]]}]
}
for {set next 0} {$next < [llength $queue]} {incr next} {
  set inst [lindex $queue $next]
  set lane [dict get $lane_of $inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm isClocked]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      if {[dict exists $lane_of $source] || [is_register $source]} continue
      dict set lane_of $source $lane
      lappend queue $source
    }
  }
}

# Gather each lane's instances and their area
set members [dict create]
set lane_area 0.0
dict for {inst lane} $lane_of {
  dict lappend members $lane $inst
  set master [$inst getMaster]
  set lane_area [expr {$lane_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
if {$lane_count == 0 || [dict size $members] != $lane_count} {
  error "lanes.tcl: found [dict size $members] lanes of $lane_count"
}

# Size the ring for the lanes at the fill target, inside the bank block
set banks_left $x1
set banks_right $x0
set banks_bottom $y1
set banks_top $y0
foreach inst $banks {
  set box [$inst getBBox]
  set banks_left [expr {min($banks_left, [$box xMin] / double($dbu))}]
  set banks_right [expr {max($banks_right, [$box xMax] / double($dbu))}]
  set banks_bottom [expr {min($banks_bottom, [$box yMin] / double($dbu))}]
  set banks_top [expr {max($banks_top, [$box yMax] / double($dbu))}]
}
set need [expr {$lane_area / $ring_fill}]
set span [expr {$width + $height}]
set depth [expr {($span - sqrt($span * $span - 4 * $need)) / 4}]
set room [expr {min($banks_left - $x0, $x1 - $banks_right, $banks_bottom - $y0, $y1 - $banks_top) - 2.0}]
if {$depth > $room} {
  utl::warn FLW 905 "Lane ring wants [format %.1f $depth] um, [format %.1f $room] um left beside the banks."
  set depth $room
}

# Walk the ring from the northeast corner: west along the north side, down
# the west side, east along the south side and up the east side. Each side
# takes a whole number of lanes, so that every lane's region is one
# rectangle: the placer spreads a region's cells over its bounding box, and
# lanes that turned a corner in two boxes overlapped their neighbours there
# and packed the ring's corners to 95% (run 005).
set sides [list \
  [list north $width] \
  [list west [expr {$height - $depth}]] \
  [list south [expr {$width - $depth}]] \
  [list east [expr {$height - 2 * $depth}]]]
set length [expr {2 * $width + 2 * $height - 4 * $depth}]

# Lanes a side by largest remainder, at least one each
set counts {}
set remainders {}
set given 0
foreach entry $sides {
  set share [expr {$lane_count * [lindex $entry 1] / $length}]
  set count [expr {max(1, int(floor($share)))}]
  lappend counts $count
  lappend remainders [expr {$share - $count}]
  incr given $count
}
while {$given != $lane_count} {
  set best 0
  for {set i 1} {$i < 4} {incr i} {
    if {($given < $lane_count && [lindex $remainders $i] > [lindex $remainders $best]) ||
        ($given > $lane_count && [lindex $remainders $i] < [lindex $remainders $best])} { set best $i }
  }
  set step [expr {$given < $lane_count ? 1 : -1}]
  lset counts $best [expr {[lindex $counts $best] + $step}]
  lset remainders $best [expr {[lindex $remainders $best] - $step}]
  incr given $step
}

proc ring_box {side from to} {
  upvar x0 x0 y0 y0 x1 x1 y1 y1 depth d
  switch $side {
    north { return [list [expr {$x1 - $to}] [expr {$y1 - $d}] [expr {$x1 - $from}] $y1] }
    west { return [list $x0 [expr {$y1 - $d - $to}] [expr {$x0 + $d}] [expr {$y1 - $d - $from}]] }
    south { return [list [expr {$x0 + $d + $from}] $y0 [expr {$x0 + $d + $to}] [expr {$y0 + $d}]] }
    east { return [list [expr {$x1 - $d}] [expr {$y0 + $d + $from}] $x1 [expr {$y0 + $d + $to}]] }
  }
}

# One region a lane, marked inclusive, holds its cells on its stretch of the
# ring. The placer reads a region's members from its group.
set lane 0
set fills {}
foreach entry $sides count $counts {
  lassign $entry side side_length
  set step [expr {$side_length / $count}]
  for {set k 0} {$k < $count} {incr k} {
    set region [odb::dbRegion_create $block "lane_$lane"]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region "lane_$lane"]
    lassign [ring_box $side [expr {$k * $step}] [expr {($k + 1) * $step}]] bx0 by0 bx1 by1
    odb::dbBox_create $region [expr {round($bx0 * $dbu)}] [expr {round($by0 * $dbu)}] \
      [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}]
    set area 0.0
    foreach inst [dict get $members $lane] {
      $group addInst $inst
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
    lappend fills [expr {$area / ($step * $depth)}]
    incr lane
  }
}
utl::info FLW 980 "Lanes a side (north, west, south, east): [join $counts {, }]; region fill [format %.2f [tcl::mathfunc::min {*}$fills]] to [format %.2f [tcl::mathfunc::max {*}$fills]]."
utl::info FLW 906 "Lanes: $lane_count regions on a ring [format %.1f $depth] um deep, [format %.0f $lane_area] um2 of lane cells."
