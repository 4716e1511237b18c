# ECO 1: filler words

# Load the routed top of release 1.0 with both corners, its constraints and
# its extracted wires
source [file join [file dirname [info script]] .. flow common eco_load.tcl]
source [file join [file dirname [info script]] .. flow common pre_grt.tcl]

# Take the change from the register difference of the patched RTL, and
# stop if it names any register but the port flag
set channel [open $::env(ECO1_DIFF)]
set changed {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^changed (register|signal) (\S+)$} $line -> kind name]} { lappend changed "$kind $name" }
}
close $channel
if {$changed ne {{register port_new}}} {
  error "ECO1: the patched RTL changes the registers {$changed}; this script makes the change of port_new alone"
}
utl::info FLW 980 "ECO1: the patched RTL changes the next state of port_new alone."

# Report the port flag's timing before the edit
set flag [$block findInst {u_config.port_new$_DFF_P_}]
if {$flag eq "NULL"} { error "ECO1: u_config.port_new not found" }
set flag_d [$flag findITerm D]
report_checks -path_delay max -corner slow -to [get_pins -of_objects [get_cells {u_config.port_new$_DFF_P_}] -filter "direction == input"] -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min

# Note each cell's master and place, and each routed net's wires
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# A wire's print is the corners of its shapes in order. Its length and
# shape count alone missed a net that the hold repair on a copy had routed
# again (net5222).
set ::print_path [odb::dbWirePath]
set ::print_shape [odb::dbWirePathShape]
set ::print_paths [odb::dbWirePathItr]
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set corners {}
  $::print_paths begin $wire
  while {[$::print_paths getNextPath $::print_path]} {
    while {[$::print_paths getNextShape $::print_shape]} {
      set shape [$::print_shape cget -shape]
      lappend corners [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
  return $corners
}
set wires_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set wires_before [$net getName] [wire_print $net]
}

# Follow a port through its input buffers to the net that feeds logic
proc logic_net {port_name} {
  set net [[ord::get_db_block] findNet $port_name]
  if {$net eq "NULL"} { error "ECO1: port net $port_name not found" }
  while {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

set type_nets {}
foreach bit {60 61 62 63} {
  set net [logic_net "cfg_data\[$bit\]"]
  utl::info FLW 981 "ECO1: type bit $bit is taken from net [$net getName]."
  lappend type_nets $net
}
set valid_net [$flag_d getNet]
if {[llength [$valid_net getITerms]] != 2 || [llength [$valid_net getBTerms]] != 0} {
  error "ECO1: net [$valid_net getName] at the port flag's D input has other loads"
}
utl::info FLW 982 "ECO1: the port flag's D input is net [$valid_net getName], with no other load."

# Add the OR4 of the type bits and the AND2 at the port flag
set or_master [$db findMaster OR4x1_ASAP7_75t_R]
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set type_gate [odb::dbInst_create $block $or_master eco1_type_or]
set flag_gate [odb::dbInst_create $block $and_master eco1_port_new_and]
set nonzero_net [odb::dbNet_create $block eco1_type_nonzero]
set flag_net [odb::dbNet_create $block eco1_port_new_d]
foreach pin {A B C D} net $type_nets {
  [$type_gate findITerm $pin] connect $net
}
[$type_gate findITerm Y] connect $nonzero_net
$flag_d disconnect
[$flag_gate findITerm A] connect $valid_net
[$flag_gate findITerm B] connect $nonzero_net
[$flag_gate findITerm Y] connect $flag_net
$flag_d connect $flag_net

# Place a new cell on fill beside a point
# The nearest run of adjacent fill and decap cells in a row that is wide
# enough takes the cell, and only the fill cells under it are removed, so
# that no other cell moves. The gaps left at its ends are filled again at
# the end of the script.
set removed_fill {}
proc place_on_fill {inst x y} {
  global removed_fill
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set window 20000

  # Collect the fill within the window, row by row
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $y + $window || [$box yMax] < $y - $window} continue
    dict set rows [$box yMin] $row
  }
  set fills [dict create]
  foreach candidate [$block getInsts] {
    if {[[$candidate getMaster] getType] ne "CORE_SPACER"} continue
    set box [$candidate getBBox]
    if {![dict exists $rows [$box yMin]] || [$box xMax] < $x - $window || [$box xMin] > $x + $window} continue
    dict lappend fills [$box yMin] [list [$box xMin] [$box xMax] $candidate]
  }

  # Find the nearest run of adjacent fill that is wide enough
  set best {}
  set best_cost {}
  dict for {row_y row_fills} $fills {
    set row [dict get $rows $row_y]
    set site [[$row getSite] getWidth]
    set run {}
    foreach fill [concat [lsort -integer -index 0 $row_fills] {{-1 -1 {}}}] {
      lassign $fill left right candidate
      if {[llength $run] > 0 && $left == [lindex $run end 1]} {
        lappend run $fill
        continue
      }
      if {[llength $run] > 0} {
        set run_left [lindex $run 0 0]
        set run_right [lindex $run end 1]
        if {$run_right - $run_left >= $width} {
          set place_x [expr {max($run_left, min($run_right - $width, $x - $width / 2))}]
          set place_x [expr {$run_left + (($place_x - $run_left) / $site) * $site}]
          set cost [expr {abs($place_x + $width / 2 - $x) + abs($row_y - $y)}]
          if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best [list $row $place_x $run]
          }
        }
      }
      set run [expr {$candidate eq "" ? {} : [list $fill]}]
    }
  }
  if {$best eq ""} { error "ECO1: no fill wide enough within 20 um of ($x, $y) for [$inst getName]" }

  # Remove the fill under the cell and place it
  lassign $best row place_x run
  foreach fill $run {
    lassign $fill left right candidate
    if {$right <= $place_x || $left >= $place_x + $width} continue
    lappend removed_fill [$candidate getName]
    odb::dbInst_destroy $candidate
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $place_x [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  utl::info FLW 983 "ECO1: [$inst getName] placed at ($place_x, [[$row getBBox] yMin]) in [$row getName]."
}

# Place both cells beside the port flag
lassign [$flag getLocation] flag_x flag_y
place_on_fill $flag_gate $flag_x $flag_y
place_on_fill $type_gate $flag_x $flag_y
utl::info FLW 984 "ECO1: [llength $removed_fill] fill cells removed under the new cells: $removed_fill"

# Tie the new cells' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Route only the given nets, with every other net held as it is
# The detailed router rips up and routes again any net near a violation it
# finds, and the routed top showed it 47 violations spread over the die in
# its first pass, so nets far from the change would have moved. Every other
# signal net is therefore taken off its cell pins (ports stay, since the
# router crashes on a port without a net), its wire is detached and its
# guides are set aside for the routing, which hides it from both routers,
# and its wires within the window of the change are copied into routing
# obstructions, so that the new wires keep clear of them. Marking the nets
# special instead hid them too, but the router then stopped with DRT-0300
# when it wrote the pins' access points back, before its wires. The
# window is the bounding box of the routed nets' pins with 15 um around it,
# and everything outside it is obstructed on the signal layers. The
# obstructions are removed and the nets restored afterwards.
proc route_again {nets round {attempt 1}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set margin 15000

  # Find the window of the change
  set x0 {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      }
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  set die [$block getDieArea]
  set x0 [expr {max([$die xMin], $x0 - $margin)}]
  set y0 [expr {max([$die yMin], $y0 - $margin)}]
  set x1 [expr {min([$die xMax], $x1 + $margin)}]
  set y1 [expr {min([$die yMax], $y1 + $margin)}]
  utl::info FLW 991 "ECO1: routing [llength $nets] nets in the window ($x0, $y0) to ($x1, $y1)."

  # Drop the wires of the nets to route
  set routed [dict create]
  foreach net $nets {
    dict set routed [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }

  # Hold every other signal net, and copy its wires in the window
  set held {}
  set near {}
  set guides [dict create]
  set wires [dict create]
  set obstructions {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    lappend held $net
    set net_guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend net_guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    dict set guides [$net getName] $net_guides
    $net clearGuides
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set wires [$net getName] {}
      continue
    }
    dict set wires [$net getName] $wire
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape xMax] < $x0 || [$shape xMin] > $x1 || [$shape yMax] < $y0 || [$shape yMin] > $y1} continue
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          lassign [odb::dbShape_getViaXY $shape] via_x via_y
          foreach box [$via getBoxes] {
            set corners [list [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
            lappend obstructions [odb::dbObstruction_create $block [$box getTechLayer] {*}$corners]
            lappend near [list [$net getName] [[$box getTechLayer] getName] {*}$corners]
          }
        } else {
          lappend obstructions [odb::dbObstruction_create $block [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          lappend near [list [$net getName] [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }

  # Take the held nets' wires and pins off them, with dont_touch lifted
  # from cells and nets for the time
  set untouched {}
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend untouched $object
    }
  }
  set terms [dict create]
  foreach net $held {
    set wire [dict get $wires [$net getName]]
    if {$wire ne ""} { $wire detach }
    dict set terms [$net getName] [$net getITerms]
    foreach iterm [$net getITerms] { $iterm disconnect }
  }

  # Obstruct the signal layers outside the window
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 7} continue
    foreach box [list [list [$die xMin] [$die yMin] $x0 [$die yMax]] [list $x1 [$die yMin] [$die xMax] [$die yMax]] \
                      [list $x0 [$die yMin] $x1 $y0] [list $x0 $y1 $x1 [$die yMax]]] {
      lassign $box bx0 by0 bx1 by1
      if {$bx1 <= $bx0 || $by1 <= $by0} continue
      lappend obstructions [odb::dbObstruction_create $block $layer $bx0 $by0 $bx1 $by1]
    }
  }
  utl::info FLW 992 "ECO1: [llength $held] nets held, [llength $obstructions] obstructions."

  # Route the nets
  set suffix [expr {$attempt == 1 ? $round : "${round}_$attempt"}]
  set drc_report $::env(REPORTS_DIR)/6_eco1_drc_$suffix.rpt
  set iterations [expr {[info exists ::env(ECO_DRT_ITERATIONS)] ? $::env(ECO_DRT_ITERATIONS) : 16}]
  file delete -force $drc_report
  global_route -guide_file $::env(RESULTS_DIR)/6_eco1_route$suffix.guide
  detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1
  # Count the violations, and find the held nets with a wire within
  # 0.1 um of each on its layer
  set violations 0
  set neighbours [dict create]
  set unit [$block getDbUnitsPerMicron]
  if {![file exists $drc_report]} { error "ECO1: the router wrote no report $drc_report" }
  set channel [open $drc_report]
  foreach line [split [read $channel] "\n"] {
    if {[string match "*violation type*" $line]} { incr violations }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> vx0 vy0 vx1 vy1 vlayer]} {
      set grow [expr {0.1 * $unit}]
      foreach var {vx0 vy0 vx1 vy1} { set $var [expr {round([set $var] * $unit)}] }
      foreach item $near {
        lassign $item name layer nx0 ny0 nx1 ny1
        if {$layer ne $vlayer || $nx1 < $vx0 - $grow || $nx0 > $vx1 + $grow || $ny1 < $vy0 - $grow || $ny0 > $vy1 + $grow} continue
        dict set neighbours $name 1
      }
    }
  }
  close $channel

  # Release the held nets
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  foreach net $held {
    foreach iterm [dict get $terms [$net getName]] { $iterm connect $net }
    set wire [dict get $wires [$net getName]]
    if {$wire ne ""} { $wire attach $net }
    foreach guide [dict get $guides [$net getName]] {
      lassign $guide layer via_layer gx0 gy0 gx1 gy1 congested
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $gx0 $gy0 $gx1 $gy1] $congested
    }
  }
  foreach object $untouched {
    $object setDoNotTouch 1
  }
  # Route again with the held nets beside the violations set free, which
  # then count as rerouted
  if {$violations > 0 && $attempt < 3 && [dict size $neighbours] > 0} {
    utl::warn FLW 997 "ECO1: $violations routing violations left in attempt $attempt; routing again with the held nets beside them: [dict keys $neighbours]"
    set more $nets
    foreach name [dict keys $neighbours] { lappend more [$block findNet $name] }
    return [route_again $more $round [expr {$attempt + 1}]]
  }
  if {$violations > 0} { error "ECO1: $violations routing violations left, see $drc_report" }
  foreach net $nets {
    if {[$net getWire] eq "NULL"} { error "ECO1: net [$net getName] was left without wires" }
  }

}

# Extract the wires in a session of its own and load them at both corners
proc extract_again {round} {
  set odb $::env(RESULTS_DIR)/6_eco1_round$round.odb
  set spef $::env(RESULTS_DIR)/6_eco1_round$round.spef
  set script $::env(RESULTS_DIR)/6_eco1_extract$round.tcl
  write_db $odb
  set channel [open $script w]
  puts $channel "read_db $odb"
  puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $channel "write_spef $spef"
  close $channel
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $script >& $::env(LOG_DIR)/6_eco1_extract$round.log
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Route the changed nets
route_again [concat $type_nets [list $valid_net $nonzero_net $flag_net]] 1
extract_again 1

# Report the new paths on extracted wires
set flag_pins [get_pins -of_objects [get_cells {u_config.port_new$_DFF_P_}] -filter "direction == input"]
report_checks -path_delay max -corner slow -to $flag_pins -format full_clock_expanded
report_checks -path_delay min -corner fast -to $flag_pins -format full_clock_expanded
report_checks -path_delay min -corner fast -from [get_ports {cfg_data[60] cfg_data[61] cfg_data[62] cfg_data[63]}] -group_path_count 8 -format end
set setup_worst [sta::worst_slack_cmd max]
set hold_worst [sta::worst_slack_cmd min]
utl::info FLW 988 "ECO1: worst setup slack [format %.2f [sta::time_sta_ui $setup_worst]] ps, hold [format %.2f [sta::time_sta_ui $hold_worst]] ps on extracted wires after the edit."

# Repair what the edit broke, or what lies under the hold margin
# The margin is 0 for the release. A margin above the worst hold slack of
# the start makes the repair run on a copy, to show that it works.
set margin_hold [expr {[info exists ::env(ECO1_HOLD_MARGIN)] && $::env(ECO1_HOLD_MARGIN) ne "" ? $::env(ECO1_HOLD_MARGIN) : 0}]
set setup_room [expr {[info exists ::env(ECO1_HOLD_SETUP_ROOM)] ? $::env(ECO1_HOLD_SETUP_ROOM) : 50}]

# The pin that takes the delay buffer for a hold endpoint. A macro's input
# pin keeps its wire: where a buffer drives it, and every load of that
# buffer's net has at least the setup room, the delay buffer goes in front
# of the driving buffer, away from the macro's edge, and delays every load
# of the net. Else the buffer goes in front of the endpoint. On a copy with
# a 10 ps margin, buffers beside the sample buffer's SRAM pins left 22
# routing violations at those pins (run 014). Pins are found by their exact
# names, since a bus index in a name reads as a pattern.
proc sta_pin {iterm} {
  return [sta::find_pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}
proc hold_target {pin_name room} {
  set iterm [lindex [sta::sta_to_db_pin [sta::find_pin $pin_name]] 0]
  if {$iterm eq "NULL" || ![[$iterm getInst] isBlock]} { return $pin_name }
  set net [$iterm getNet]
  if {[llength [$net getBTerms]] > 0} { return $pin_name }
  set driver {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      lappend driver $other
      continue
    }
    set load [sta_pin $other]
    if {$load eq "NULL" || $load eq "" || ![string is double -strict [get_property $load slack_max]] || [get_property $load slack_max] < $room} {
      return $pin_name
    }
  }
  if {[llength $driver] != 1} { return $pin_name }
  set cell [[lindex $driver 0] getInst]
  if {![string match BUF* [[$cell getMaster] getName]]} { return $pin_name }
  set inputs {}
  foreach other [$cell getITerms] {
    if {[$other isInputSignal]} { lappend inputs $other }
  }
  if {[llength $inputs] != 1} { return $pin_name }
  set input [sta_pin [lindex $inputs 0]]
  if {$input eq "NULL" || $input eq ""} { return $pin_name }
  return [get_full_name $input]
}

# Repair in passes. Each pass repairs on extracted wires, places its new
# cells on fill, routes their nets and extracts again, since the parasitics
# of a net whose pins change are lost until it is extracted: a second
# insertion on the same wires saw the sample buffer's other SRAM 5 ps worse
# than it was. repair_timing -hold on the routed top had not left its first
# iteration after ten minutes with three endpoints, so hold is repaired
# with a delay buffer in front of each target pin.
set hold_buffers 0
set pass 0
set repair_setup [expr {$setup_worst < 0}]
set repair_hold [expr {[sta::time_sta_ui $hold_worst] < $margin_hold}]
while {($repair_setup || $repair_hold) && $pass < 3} {
  incr pass
  set masters [dict create]
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  if {$repair_setup} {
    repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_size_down -verbose
  }
  if {$repair_hold} {
    # Take the endpoints first: reading other slacks frees the paths
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $margin_hold] {
      lappend endpoints [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    set targets [dict create]
    foreach {pin_name slack} $endpoints {
      set target [hold_target $pin_name $setup_room]
      utl::info FLW 993 "ECO1: pass $pass, hold endpoint $pin_name at [format %.2f $slack] ps, delay buffer in front of $target."
      if {![dict exists $targets $target] || $slack < [dict get $targets $target]} {
        dict set targets $target $slack
      }
    }
    dict for {pin_name slack} $targets {
      incr hold_buffers
      # Midway between the net's driver and the pin, so that the buffer's
      # output wire does not start in the pin access of the load cell
      set pin [sta::find_pin $pin_name]
      set iterm [lindex [sta::sta_to_db_pin $pin] 0]
      lassign [$iterm getAvgXY] found x y
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          lassign [$other getAvgXY] found driver_x driver_y
          set x [expr {($x + $driver_x) / 2}]
          set y [expr {($y + $driver_y) / 2}]
          break
        }
      }
      insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name eco1_hold$hold_buffers -net_name eco1_hold${hold_buffers}_net
      utl::info FLW 994 "ECO1: hold buffer eco1_hold$hold_buffers in front of $pin_name (worst slack behind it [format %.2f $slack] ps)."
    }
  }

  # Place each new cell on fill where the repair put it, and route every
  # net on a new or resized cell
  # The changed cells are listed first, since placing a cell removes fill
  # cells from the block
  set changed {}
  set added {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend added $inst
      lappend changed $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  foreach inst $added {
    lassign [$inst getLocation] x y
    place_on_fill $inst $x $y
  }
  set dirty [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set dirty [$net getName] $net
    }
  }
  if {[dict size $dirty] == 0} {
    utl::warn FLW 995 "ECO1: pass $pass changed no cell."
    break
  }
  global_connect
  utl::info FLW 989 "ECO1: pass $pass touched [dict size $dirty] nets."
  route_again [dict values $dirty] [expr {$pass + 1}]
  extract_again [expr {$pass + 1}]
  report_checks -path_delay min -corner fast -group_path_count 10 -format end
  set setup_worst [sta::worst_slack_cmd max]
  set hold_worst [sta::worst_slack_cmd min]
  utl::info FLW 990 "ECO1: worst setup slack [format %.2f [sta::time_sta_ui $setup_worst]] ps, hold [format %.2f [sta::time_sta_ui $hold_worst]] ps on extracted wires after pass $pass."
  set repair_setup [expr {$setup_worst < 0}]
  set repair_hold [expr {[sta::time_sta_ui $hold_worst] < $margin_hold}]
}
if {$repair_setup || $repair_hold} {
  utl::warn FLW 996 "ECO1: after $pass passes the worst setup slack is [format %.2f [sta::time_sta_ui $setup_worst]] ps and the worst hold slack [format %.2f [sta::time_sta_ui $hold_worst]] ps, against a hold margin of $margin_hold ps."
}
# Fill the gaps beside the new cells once all are placed. A second fill
# after a repair pass placed its cells over the first fill's (DPL-0005).
# The prefix is that of release 1.1's database.
filler_placement -prefix ECO1_FILL_1_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Count what changed against the start
set added {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} { lappend added $name; continue }
  lassign [dict get $before $name] old_master old_x old_y
  if {[list $old_x $old_y] ne [$inst getLocation]} { lappend moved $name }
  if {$old_master ne [[$inst getMaster] getName]} { lappend resized $name }
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_print $net]} { lappend rerouted $name }
}
set removed {}
dict for {name place} $before {
  if {[$block findInst $name] eq "NULL"} { lappend removed $name }
}
utl::info FLW 985 "ECO1: [llength $added] cells added, [llength $removed] removed, [llength $moved] moved, [llength $resized] resized, [llength $rerouted] nets with new wires."
utl::info FLW 986 "ECO1: added $added"
utl::info FLW 987 "ECO1: nets with new wires $rerouted"
if {[llength $moved] > 0} { error "ECO1: start cells moved: [lrange $moved 0 9]" }

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
