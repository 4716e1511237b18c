# mps_part after the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] .. common macro_clock.tcl]

# Time the tree as built, with port budgets against the mean arrival
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)

# Leave out paths from scan_en. The flow leaves it free so that shift paths
# are timed, but sign-off holds it constant in both modes, so its own paths
# to the scan-enable pins are never judged and need no repair.
set_false_path -from [get_ports scan_en]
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
  hang_macro_clock $inst [$inst findITerm clk] $net BUFx12_ASAP7_75t_L
  utl::info FLW 908 "Clock tree: [$inst getName] beside [$net getName], [format %.0f [expr {$arrival - $mean}]] ps from the mean of [format %.0f $mean] ps."
}

# Repair setup and hold, then legalize and connect the new cells
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
