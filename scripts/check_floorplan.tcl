# Floorplan and scan check

set failures 0
set checks 0

proc check {name ok detail} {
  puts [format "check %-12s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  incr ::checks
  if {!$ok} { incr ::failures }
}

# Stop with a failure, never a silent pass
proc give_up {reason} {
  puts "FLOORPLAN CHECK FAIL: $reason"
  exit 1
}

# Read the settings that the flow exports, with those of an included
# level's file in the place of its include line
proc read_settings {path} {
  set settings {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*-?include\s+(.*?)\s*$} $line -> included]} {
      set included [string map [list {$(dir $(lastword $(MAKEFILE_LIST)))} "[file dirname $path]/"] $included]
      if {[string first {$(} $included] >= 0} { give_up "cannot read the include of $path: $line" }
      set settings [dict merge $settings [read_settings $included]]
    } elseif {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}

# Take the database and the flow settings from CHECK_ODB and CHECK_CONFIG.
# CHECK_STAGE=legal also holds cells to the halos, once they are legalized.
foreach name {CHECK_ODB CHECK_CONFIG} {
  if {![info exists ::env($name)]} { give_up "$name is not set" }
}
if {![file exists $::env(CHECK_ODB)]} { give_up "no database $::env(CHECK_ODB)" }
set settings [read_settings $::env(CHECK_CONFIG)]
foreach name {CORE_UTILIZATION MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![dict exists $settings $name]} { give_up "$name missing from $::env(CHECK_CONFIG)" }
}

puts "Reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc area {box} { return [expr {[um [$box dx]] * [um [$box dy]]}] }

# Utilization: the synthesized netlist over the core, as the floorplan sized
# it. A level with a fixed outline has an empty CORE_UTILIZATION, and its
# core is held to the starting utilization of 54% directly.
set target 54
set setting [dict get $settings CORE_UTILIZATION]
set stat [string map {/results/ /reports/} [file dirname $::env(CHECK_ODB)]]/synth_stat.txt
if {![file exists $stat]} { give_up "no synthesis report $stat" }
set text [read [set file [open $stat]]]
close $file
set areas [regexp -all -inline {Chip area for (?:top )?module[^:]*:\s*([0-9.]+)} $text]
if {![llength $areas]} { give_up "no chip area in $stat" }
set synth_area [lindex $areas end]
set start [expr {100.0 * $synth_area / [area $core]}]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set now [expr {100.0 * $placed_area / [area $core]}]
check utilization [expr {($setting eq "" || $setting == $target) && abs($start - $target) <= 1.5}] \
  [format "start %.1f%% (setting %s), now %.1f%% with scan, taps and repair" $start \
    [expr {$setting eq "" ? "none, fixed outline" : "$setting%"}] $now]

# Macros: four banks, in the core, apart, on the grid, in their halos
set banks {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend banks $inst } }
set grid [$tech getManufacturingGrid]
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set problems {}
foreach inst $banks {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} { lappend problems "$name not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name outside the core"
  }
  lassign [$inst getOrigin] origin_x origin_y
  if {$grid > 0 && ($origin_x % $grid || $origin_y % $grid)} { lappend problems "$name off the grid" }
  foreach other $banks {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
check macros [expr {[llength $banks] == 4 && ![llength $problems]}] "[llength $banks] banks [join $problems {, }]"

# Keep-outs: no row inside a bank's halo, and once legalized no cell either
set legal [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "legal"}]
set rows_in 0
set cells_in 0
set halo_boxes {}
foreach inst $banks {
  set box [$inst getBBox]
  lappend halo_boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
proc overlaps {box halo} {
  lassign $halo x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}
foreach row [$block getRows] {
  foreach halo $halo_boxes { if {[overlaps [$row getBBox] $halo]} { incr rows_in } }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  foreach halo $halo_boxes { if {[overlaps [$inst getBBox] $halo]} { incr cells_in } }
}
check keep-outs [expr {$halo_x >= $dbu && $halo_y >= $dbu && $rows_in == 0 && (!$legal || $cells_in == 0)}] \
  [format "halo %.2f x %.2f um, %d rows and %d cells inside%s" [um $halo_x] [um $halo_y] $rows_in $cells_in \
    [expr {$legal ? "" : " (cells not legalized yet)"}]]

# Facing pairs: west to east, pins east, west, east, west
set order [lsort -integer -index 1 [lmap inst $banks { list $inst [[$inst getBBox] xMin] }]]
set orients [lmap entry $order { [lindex $entry 0] getOrient }]
set facing [expr {$orients eq {MY R0 MY R0}}]
if {$facing} {
  set boxes [lmap entry $order { [lindex $entry 0] getBBox }]
  set channel_a [um [expr {[[lindex $boxes 1] xMin] - [[lindex $boxes 0] xMax]}]]
  set channel_b [um [expr {[[lindex $boxes 3] xMin] - [[lindex $boxes 2] xMax]}]]
  set backs [um [expr {[[lindex $boxes 2] xMin] - [[lindex $boxes 1] xMax]}]]
  set facing [expr {$channel_a >= 14 + 2 * [um $halo_x] && $channel_b >= 14 + 2 * [um $halo_x] && $backs < 2 * [um $halo_x]}]
  set detail [format "orientations %s, channels %.1f and %.1f um, backs %.1f um apart" $orients $channel_a $channel_b $backs]
} else {
  set detail "orientations $orients"
}
check orientation $facing $detail

# Pin sides in the partition's own frame
proc pin_place {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] >= [$die yMax]} { return [list north $x] }
  if {[$box xMax] >= [$die xMax]} { return [list east $y] }
  if {[$box yMin] <= [$die yMin]} { return [list south $x] }
  return [list west $y]
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set corner_reach [expr {15 * $dbu}]
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} { lappend wrong "$name unplaced"; continue }
  lassign [pin_place $bterm] side at
  switch -glob $name {
    clk { set ok [expr {$side eq "north" && abs($at - $middle) <= 2 * $dbu}] }
    dl_in_* { set ok [expr {$side eq "north" && [$die xMax] - $at <= $corner_reach}] }
    dl_out_* { set ok [expr {$side eq "east" && [$die yMax] - $at <= $corner_reach}] }
    default { set ok [expr {$side eq "north" && $at > $middle}] }
  }
  if {!$ok} { lappend wrong "$name $side" }
}
check pins [expr {![llength $wrong]}] "[llength [$block getBTerms]] ports [lrange $wrong 0 7]"

# Scan chains: trace each from scan_in through SI and QN to scan_out,
# across any buffers or inverters that repair put on the way
proc single_input {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}]
}
proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] { if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] } }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[single_input $inst]} {
        foreach out [$inst getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] } }
      }
    }
  }
  return $found
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { incr scan_flops } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} { incr plain_flops }
}
set visited {}
set chain_problems {}
set lengths {}
for {set chain 0} {1} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} break
  set net [$bterm getNet]
  set length 0
  while {1} {
    if {$net eq "NULL"} { lappend chain_problems "chain $chain open after $length"; break }
    set next [next_in_chain $net]
    if {[llength $next] != 1} { lappend chain_problems "chain $chain forks or ends after $length"; break }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} { lappend chain_problems "chain $chain ends at $object" }
      break
    }
    if {[dict exists $visited $object]} { lappend chain_problems "chain $chain meets a flop twice"; break }
    dict set visited $object $chain
    incr length
    set net [[$object findITerm QN] getNet]
  }
  lappend lengths $length
}
set stitched [dict size $visited]
check scan [expr {[llength $lengths] == 8 && $plain_flops == 0 && $stitched == $scan_flops && ![llength $chain_problems]}] \
  "[llength $lengths] chains of [join $lengths { }], $stitched of $scan_flops scan flops, $plain_flops plain [lrange $chain_problems 0 3]"

# Routing layers: M5 at the top, and nothing above it
set top [dict get $settings MAX_ROUTING_LAYER]
set top_level [[$tech findLayer $top] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend above "pin [$bterm getName] on [$layer getName]" }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend above "[$net getName] on [$layer getName]"; break }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  for {set opcode [$decoder next]} {$opcode != $::odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
    if {$opcode != $::odb::dbWireDecoder_PATH && $opcode != $::odb::dbWireDecoder_JUNCTION && $opcode != $::odb::dbWireDecoder_SHORT} continue
    set layer [$decoder getLayer]
    if {[$layer getRoutingLevel] > $top_level} { lappend above "[$net getName] routed on [$layer getName]"; break }
  }
}
check layers [expr {$top eq "M5" && ![llength $above]}] "top $top [lrange [lsort -unique $above] 0 5]"

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures of $checks checks failed"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
