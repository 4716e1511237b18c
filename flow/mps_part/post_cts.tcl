# mps_part after the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] .. common macro_clock.tcl]

# Time the tree as built, with port budgets against the mean arrival
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)

# Leave out paths from scan_en where sign-off does not time them. Release
# 1.x holds it constant in both modes, so all of them go. Release 2.0
# (SCAN_EN_HOLD_REPAIR=1) times it in mode shift, so only its setup at the
# functional period goes, and its hold, the same at either period, is
# repaired.
if {[info exists ::env(SCAN_EN_HOLD_REPAIR)] && $::env(SCAN_EN_HOLD_REPAIR) == 1} {
  set_false_path -setup -from [get_ports scan_en]
} else {
  set_false_path -from [get_ports scan_en]
}
estimate_parasitics -placement
sta::worst_slack_cmd max

# Centre of an instance in microns
proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The root of a clock net: the port, or the clock gate that it passes
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return port }
    if {[string match ICG* [[$driver getMaster] getName]]} { return gate }
    set input ""
    foreach iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set input [$iterm getNet] } }
    if {$input eq "" || $input eq "NULL"} { return port }
    set net $input
  }
}

# Late rising arrival at a clock pin, in ps
proc clock_arrival {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {[$path arrival] * 1e12}]
}

# Leaf nets of the ungated register tree, with the centre and arrival of their flops
set leaves {}
set total 0.0
set flops 0
foreach net [$block getNets] {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
    lappend sinks [$iterm getInst]
  }
  if {![llength $sinks] || [clock_root $net] ne "port"} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $sinks {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set arrival [clock_arrival [lindex $sinks 0]]
  set count [llength $sinks]
  lappend leaves [list $net [expr {$sum_x / $count}] [expr {$sum_y / $count}] $arrival]
  set total [expr {$total + $arrival * $count}]
  incr flops $count
}
set mean [expr {$total / $flops}]

# Hang each bank on a nearby leaf whose flops are clocked near the mean.
# A micron of distance weighs as much as a picosecond off the mean. The
# bank's buffer takes the place of the leaf buffer (BUFx8, 6 to 12 flops)
# before a clock pin of about 25 fF with its wire: a BUFx4 there put the
# bank 84 ps after the flops that its read data reaches, which was the
# whole setup miss of the read-add path (run 006, global route); a BUFx12
# drives it at about the leaf buffer's delay.
foreach entry $::bank_clocks {
  set inst [lindex $entry 0]
  lassign [centre $inst] bank_x bank_y
  set best ""
  set best_score 1e18
  foreach leaf $leaves {
    lassign $leaf net x y arrival
    set score [expr {abs($x - $bank_x) + abs($y - $bank_y) + abs($arrival - $mean)}]
    if {$score < $best_score} {
      set best $leaf
      set best_score $score
    }
  }
  lassign $best net x y arrival
  hang_macro_clock $inst [$inst findITerm clk] $net BUFx12_ASAP7_75t_L 2
  utl::info FLW 908 "Clock tree: [$inst getName] beside [$net getName], [format %.0f [expr {$arrival - $mean}]] ps from the mean of [format %.0f $mean] ps."
}

# Put the strong clock buffers under an M5 strap pair. The tree's top levels
# and the banks' buffers draw the block's largest currents, and along the
# 0.018 um M1 and M2 rails a buffer 2 to 2.7 um from the nearest pair's vias
# dropped up to 3.89 mV on VDD (clkbuf_1_1_0_clk, at a row's end beside bank
# 3), against 0.6 mV on average for those within 1 um (sign-off of run 007).
# A buffer goes to the nearest pair whose row segment holds it clear of the
# locked taps and of buffers moved before it, and stays FIRM while the rest
# is legalized around it.
source [file join [file dirname [info script]] straps.tcl]
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [lindex [$row getOrigin] 0] [[$row getSite] getWidth] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "LOCKED" || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
proc strap_slot_free {taken y x_min x_max} {
  if {![dict exists $taken $y]} { return 1 }
  foreach span [dict get $taken $y] {
    if {$x_min < [lindex $span 1] && $x_max > [lindex $span 0]} { return 0 }
  }
  return 1
}
set moved {}
set pair [m5_pair_width $block]
set pitch [expr {round($::m5_strap_pitch * $dbu)}]
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_(0_clk|1_[0-9]+_[0-9]+_clk)(_regs)?$|^clkbuf_macro_} [$inst getName]]} continue
  if {![regexp {^BUFx(8|12)_} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set y [$box yMin]
  set width [expr {[$box xMax] - [$box xMin]}]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set first [expr {int(floor(double($centre - [m5_strap_left $block 0]) / $pitch))}]
  set choices {}
  foreach k [list [expr {$first - 1}] $first [expr {$first + 1}] [expr {$first + 2}]] {
    set target [expr {[m5_strap_left $block $k] + $pair / 2}]
    lappend choices [list [expr {abs($target - $centre)}] $target]
  }
  # Rows within 5 um of the buffer, nearest first: a bank's buffer is
  # still where hang_macro_clock put it, off the rows
  set row_ys {}
  foreach row_y [dict keys $rows_at] {
    if {abs($row_y - $y) <= 5 * $dbu} { lappend row_ys [list [expr {abs($row_y - $y)}] $row_y] }
  }
  set places {}
  foreach row_choice $row_ys {
    foreach choice $choices {
      lappend places [list [expr {[lindex $row_choice 0] + [lindex $choice 0]}] [lindex $row_choice 1] [lindex $choice 1]]
    }
  }
  set placed 0
  foreach place [lsort -real -index 0 $places] {
    lassign $place distance y target
    foreach segment [dict get $rows_at $y] {
      lassign $segment row_min row_max origin site orient
      set x_min [expr {$origin + round(double($target - $width / 2 - $origin) / $site) * $site}]
      set x_max [expr {$x_min + $width}]
      if {$x_min < $row_min || $x_max > $row_max} continue
      if {![strap_slot_free $taken $y $x_min $x_max]} continue
      $inst setOrient $orient
      $inst setLocation $x_min $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $x_min $x_max]
      lappend moved $inst
      set placed 1
      break
    }
    if {$placed} break
  }
  if {!$placed} { utl::warn FLW 909 "Clock buffer [$inst getName] has no free place under a strap pair." }
}
utl::info FLW 910 "Clock buffers under strap pairs: [llength $moved]."

# Move each output's last buffer beside its pin where outputs are timed
# into more than 5 fF (release 2.0). The placer leaves it near its input,
# up to 50 um inside, and into the 45 fF of a hop that wire's resistance
# cost up to 90 ps (run 021's clock stage)
if {[info exists ::env(PART_OUTPUT_LOAD)] && $::env(PART_OUTPUT_LOAD) ne "" && $::env(PART_OUTPUT_LOAD) > 5} {
  set core [$block getCoreArea]
  set port_moves 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      utl::warn FLW 912 "Output [$bterm getName] has no buffer as its driver; left in place."
      continue
    }
    set pin [$bterm getBBox]
    set box [$driver getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    incr port_moves
  }
  utl::info FLW 913 "Output buffers moved beside their pins: $port_moves."
}

# Repair setup and hold, then legalize and connect the new cells
estimate_parasitics -placement
repair_timing_helper
detailed_placement
foreach inst $moved { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
