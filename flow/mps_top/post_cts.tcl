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

# Leave out paths from scan_en where sign-off does not time them. Release
# 1.x holds it constant in both modes, so all of them go. Release 2.0
# (SCAN_EN_HOLD_REPAIR=1) times it in mode shift, so only its setup at the
# functional period goes, and its hold is repaired.
if {[info exists ::env(SCAN_EN_HOLD_REPAIR)] && $::env(SCAN_EN_HOLD_REPAIR) == 1} {
  set_false_path -setup -from [get_ports scan_en]
} else {
  set_false_path -from [get_ports scan_en]
}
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

# Clock arrival at a pin at one corner in ps, midway between early and late
# as the clock report takes it, so that the 5% derates cancel. The caller
# updates the timing first.
proc corner_arrival { pin corner } {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $times clk $corner] } {
    utl::error FLW 963 "No $corner clock arrival at [get_full_name $pin]."
  }
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# Mean clock arrival at the loads of a buffer at one corner in ps
proc load_arrival { buffer corner } {
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  set sum 0.0
  foreach pin $loads {
    set sum [expr {$sum + [corner_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $loads]}]
}

# Clock buffers from the slowest to the fastest, for resizing leaves
set ladder {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Resize the leaf buffers whose flops sit more than 5 ps off the mean, one
# step a pass, and keep the best size seen. The tree builder balances its
# branch points but not the last wire to a leaf, and a leaf cluster can span
# 50 um, which leaves some leaves 10 to 20 ps off the mean. A resized cell
# drops the parasitics of its nets, so each pass estimates them again.
set leaf_buffers [get_cells clkbuf_leaf_*]
set best [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  sta::worst_slack_cmd max
  set flop_mean [mean_clock_arrival clk slow]
  set moved 0
  set worst 0.0
  foreach buffer $leaf_buffers {
    set name [get_full_name $buffer]
    set master [get_property $buffer ref_name]
    set offset [expr {[load_arrival $buffer slow] - $flop_mean}]
    set worst [expr {max($worst, abs($offset))}]
    if { ![dict exists $best $name] || abs($offset) < abs([lindex [dict get $best $name] 1]) } {
      dict set best $name [list $master $offset]
    }
    if { abs($offset) <= 5.0 || $pass == 3 } {
      continue
    }
    set index [expr {[lsearch $ladder $master] + ($offset > 0 ? 1 : -1)}]
    if { $index < 0 || $index >= [llength $ladder] } {
      continue
    }
    replace_cell $buffer [lindex $ladder $index]
    incr moved
  }
  puts [format "Leaf pass %d: flops' mean %.1f ps, worst leaf %.1f ps off, %d leaves resized" \
    $pass $flop_mean $worst $moved]
  if { $moved == 0 } {
    break
  }
  estimate_parasitics -placement
}

# Keep each leaf at its best size
set changed 0
dict for {name entry} $best {
  set buffer [get_cells $name]
  if { [get_property $buffer ref_name] ne [lindex $entry 0] } {
    replace_cell $buffer [lindex $entry 0]
    incr changed
  }
}
if { $changed } {
  estimate_parasitics -placement
}

# Size each SRAM's clock buffer for the arrival nearest the flops' mean.
# The SRAM clock pin loads its buffer like some forty flops, so a small
# buffer clocks it well after the flops.
set sram_buffers {}
foreach cell [get_cells -filter "ref_name =~ fakeram*" *] {
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
  lappend sram_buffers [list $buffer $clock_pin]
}
sta::worst_slack_cmd max
set flop_mean [mean_clock_arrival clk slow]
set offsets [dict create]
foreach master [lrange $ladder 1 end] {
  foreach entry $sram_buffers {
    replace_cell [lindex $entry 0] $master
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach entry $sram_buffers {
    dict set offsets [get_full_name [lindex $entry 1]] $master \
      [expr {[corner_arrival [lindex $entry 1] slow] - $flop_mean}]
  }
}
foreach entry $sram_buffers {
  set pin_name [get_full_name [lindex $entry 1]]
  set best_cell ""
  set best_offset 1e18
  dict for {master offset} [dict get $offsets $pin_name] {
    if { abs($offset) < abs($best_offset) } {
      set best_cell $master
      set best_offset $offset
    }
  }
  replace_cell [lindex $entry 0] $best_cell
  puts [format "SRAM clock %s on %s, %+.1f ps from the flops' mean %.1f ps" \
    $pin_name $best_cell $best_offset $flop_mean]
}
estimate_parasitics -placement

# Earliest, mean and latest clock arrival at the top's own flops and SRAMs
proc own_arrivals { corner } {
  set pins [get_pins -hierarchical */CLK]
  lappend pins {*}[get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "lib_pin_name == clk"]
  sta::worst_slack_cmd max
  set earliest 1e18
  set latest -1e18
  set sum 0.0
  foreach pin $pins {
    set arrival [corner_arrival $pin $corner]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
    set sum [expr {$sum + $arrival}]
  }
  return [list $earliest [expr {$sum / [llength $pins]}] $latest]
}

# Delay the top's own tree by whole buffers, so that its registers are
# clocked with the partitions' registers rather than well ahead of them.
# Arrivals are taken midway, as the clock report takes them. The placement
# estimate runs 40 to 50 ps above the extracted arrivals, on the taps and on
# the own tree alike, so the match holds after routing and the insertion
# limit needs no margin here.
sta::worst_slack_cmd max
set tap_sum 0.0
foreach cell [get_cells -filter "ref_name == mps_part" *] {
  set tap_sum [expr {$tap_sum + [corner_arrival [get_pins [get_full_name $cell]/clk] slow]}]
}
set target [expr {$tap_sum / 4 + $insertion}]
set limit $::env(INSERTION_LIMIT_PS)
set own_buffer [lindex $::tree_buffers end]
set step 30.0
set previous ""
for {set added 0} {$added < 8} {incr added} {
  lassign [own_arrivals slow] own_min own_mean own_max
  if { $previous ne "" } {
    set step [expr {$own_mean - $previous}]
  }
  set previous $own_mean
  puts [format "Own tree arrival %.1f to %.1f ps, mean %.1f ps, partition registers %.1f ps" \
    $own_min $own_max $own_mean $target]
  if { $own_mean > $target - $step / 2 } {
    break
  }
  if { $own_max + $step > $limit } {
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
}

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
