# Top after the clock tree

source [file join [file dirname [info script]] .. common macro_clock.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_centre { box } {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf nets of the register tree, each with the centre of its flops
set leaves {}
foreach net [$block getNets] {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] != "CLK" || ![regexp {^S?DFF|^SDF} [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    lassign [box_centre [[$iterm getInst] getBBox]] x y
    incr count
    incr sum_x $x
    incr sum_y $y
  }
  if { $count > 0 } {
    lappend leaves [list $net [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}

# Hang each SRAM on the leaf nearest its clock pin
foreach entry $::sram_clocks {
  set inst [$block findInst [lindex $entry 0]]
  set clock_pin [$inst findITerm clk]
  lassign [box_centre [$clock_pin getBBox]] sram_x sram_y
  set best NULL
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  hang_macro_clock $inst $clock_pin $best BUFx4_ASAP7_75t_L
  utl::info FLW 961 "Clock tree: [$inst getName] beside [$best getName],\
    [format %.1f [expr {$best_distance / double($dbu)}]] um from the centre of its flops."
}

# Time the tree as built, with port budgets against the mean arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# Leave out paths from scan_en. The flow leaves it free so that shift paths
# are timed, but sign-off holds it constant in both modes, so its own paths
# to the scan-enable pins are never judged and need no repair.
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement

# Report the clock arrival at each partition tap
foreach corner $::env(CORNERS) {
  foreach cell [get_cells -filter "ref_name == mps_part" *] {
    set pin [get_pins [get_full_name $cell]/clk]
    puts "Tap arrival, $corner corner, [get_full_name $pin]:"
    report_arrival -scene $corner -digits 1 $pin
  }
}

# Internal clock insertion of the partition, as measured on its database
# when its abstract was written, else the plan's budget
set insertion $::env(PART_INSERTION_PS)
set insertion_file $::env(PART_ABSTRACT_DIR)/mps_part_slow.insertion
if { [file exists $insertion_file] } {
  set measured [string trim [read [open $insertion_file]]]
  if { $measured > 0 } {
    set insertion $measured
  }
}

# Update the timing before reading arrivals, because get_property on
# arrivals not yet computed crashes the session.
report_worst_slack -max

# Latest clock arrival at the top's own registers and SRAMs
proc own_latest {} {
  set pins [get_pins -hierarchical */CLK]
  foreach cell [get_cells -filter "ref_name =~ fakeram*" *] {
    lappend pins [get_pins [get_full_name $cell]/clk]
  }
  set latest 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival != "" } {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return $latest
}

# Delay the top's own tree by whole buffers, so that its registers are
# clocked with the partitions' registers rather than well ahead of them.
# Stop short of the specification's insertion limit, less 15 ps for routing.
set tap_sum 0.0
foreach cell [get_cells -filter "ref_name == mps_part" *] {
  set tap_sum [expr {$tap_sum + [get_property [get_pins [get_full_name $cell]/clk] arrival_max_rise]}]
}
set target [expr {$tap_sum / 4 + $insertion}]
set limit [expr {$::env(INSERTION_LIMIT_PS) - 15.0}]
set own_buffer [lindex $::tree_buffers end]
set step 30.0
for {set added 0} {$added < 8} {incr added} {
  set own_mean [mean_clock_arrival clk slow]
  set latest [own_latest]
  puts [format "Own tree mean arrival %.1f ps, latest %.1f ps, partition registers %.1f ps" \
    $own_mean $latest $target]
  if { $own_mean > $target - 15.0 } {
    break
  }
  if { $latest + $step > $limit } {
    utl::warn FLW 962 [format "Own tree left %.1f ps ahead of the partition registers by the insertion limit." \
      [expr {$target - $own_mean}]]
    break
  }
  set before_pin [get_pins $own_buffer/A]
  set box [[[ord::get_db_block] findInst $own_buffer] getBBox]
  set net [get_full_name [get_nets -of_objects $before_pin]]

  # Lift dont_touch while the buffer goes in, since insert_buffer refuses a load it covers
  unset_dont_touch [get_cells $own_buffer]
  tree_buffer clk_own_delay$added $net [$box xMin] [expr {[$box yMin] - 2 * [$box getDY]}] \
    [list $before_pin] BUFx4_ASAP7_75t_L
  set_dont_touch [get_cells [list $own_buffer [lindex $::tree_buffers end]]]
  estimate_parasitics -placement
  set step [expr {[mean_clock_arrival clk slow] - $own_mean}]
}

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
