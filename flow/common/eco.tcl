# Timing ECO on a routed level

# Load the routed database of the base flow with both corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_stage [expr {[info exists ::env(ECO_SOURCE_STAGE)] ? $::env(ECO_SOURCE_STAGE) : "6_final"}]
read_db $::env(ECO_SOURCE_DIR)/$source_stage.odb
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(DONT_USE_CELLS)]} { set_dont_use $::env(DONT_USE_CELLS) }

# Time the tree as built, with port budgets against the mean arrival
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# Leave out paths from scan_en. The flow leaves it free so that shift paths
# are timed, but sign-off holds it constant in both modes, so its own paths
# to the scan-enable pins are never judged and need no repair.
set_false_path -from [get_ports scan_en]

# Extract the routed wires in a session of its own, since extract_parasitics
# drops the router's patches from the database that it runs on, and load
# them at both corners
set spef $::env(RESULTS_DIR)/6_eco_before.spef
set extract_script $::env(RESULTS_DIR)/6_eco_extract.tcl
set channel [open $extract_script w]
puts $channel "read_db $::env(ECO_SOURCE_DIR)/$source_stage.odb"
puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $channel "write_spef $spef"
close $channel
exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $extract_script >& $::env(LOG_DIR)/6_eco_extract.log
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Report the misses before the edit
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# Note each cell's master and place before the edit
set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Note the nets that carry wires, which a swap in place must keep
set wired {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { lappend wired $net }
}

# Repair on the extracted wires, with the routing layers of the flow.
# Incremental global routing starts only when the level is routed again:
# at its end it drops the detailed wires of every net on a changed cell,
# threshold-voltage swaps in place included, which left the 11 nets on
# the partition's 4 swapped or set-back cells open in run 008.
source [file join [file dirname [info script]] pre_grt.tcl]
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : 0}]
if {$reroute} { global_route -start_incremental }
set margin_setup [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
set margin_hold [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]
# Outline and pin shapes of a master. A swap between masters that share
# them (another threshold voltage) keeps the cell's place and wires.
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}
set db [ord::get_db]

# Repair only a level that misses. Threshold-voltage swaps keep every wire
# and come first. Repairs that add or resize cells need the whole level
# routed again (see below), which costs as long as the route stage, so they
# run only with ECO_REROUTE set to 1.
set setup_worst [sta::worst_slack_cmd max]
set hold_worst [sta::worst_slack_cmd min]
utl::info FLW 972 "ECO: worst setup slack [format %.2f [sta::time_sta_ui $setup_worst]], hold [format %.2f [sta::time_sta_ui $hold_worst]] on extracted wires."
if {$setup_worst < 0} {
  repair_timing -setup -setup_margin $margin_setup -repair_tns 100 -sequence vt_swap -skip_pin_swap -verbose

  # Undo the few size changes that come with the swaps, which need new wires
  set undone 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    set old_master [lindex [dict get $before $name] 0]
    if {$old_master eq [[$inst getMaster] getName]} continue
    if {[pin_shapes [$db findMaster $old_master]] eq [pin_shapes [$inst getMaster]]} continue
    $inst swapMaster [$db findMaster $old_master]
    incr undone
  }
  utl::info FLW 975 "ECO: $undone resized cells set back."
  set setup_worst [sta::worst_slack_cmd max]
  utl::info FLW 973 "ECO: worst setup slack [format %.2f [sta::time_sta_ui $setup_worst]] after swaps."
}
if {$reroute} {
  if {$setup_worst < 0} {
    repair_timing -setup -setup_margin $margin_setup -repair_tns 100 -verbose
  }
  if {$hold_worst < 0} {
    repair_timing -hold -hold_margin $margin_hold -verbose
  }
} elseif {$setup_worst < 0 || $hold_worst < 0} {
  utl::warn FLW 974 "ECO: misses are left that need new or resized cells; ECO_REROUTE=1 repairs them and routes the level again."
}


# Legalize with untouched and swapped cells locked, so that only new and
# resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  set old_master [lindex [dict get $before $name] 0]
  if {$old_master ne [[$inst getMaster] getName] && [pin_shapes [$db findMaster $old_master]] ne [pin_shapes [$inst getMaster]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the nets on new, resized or moved cells
set dirty [dict create]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] old_master old_x old_y
    set master [$inst getMaster]
    if {[list $old_x $old_y] eq [$inst getLocation]} {
      if {$old_master eq [$master getName]} continue
      if {[pin_shapes [$db findMaster $old_master]] eq [pin_shapes $master]} { incr swapped; continue }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set dirty [$net getName] $net
  }
}
utl::info FLW 970 "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $swapped swapped in place, [dict size $dirty] nets touched."

# Route again from the guides when anything changed. The detailed router
# does not route only the touched nets here: on a routed top, with the
# other nets' wires kept, it reported 946,845 violations after its first
# iteration, with or without their guides. So every signal wire is
# dropped, the touched nets get new guides and the whole level is routed
# again from its guides.
if {$reroute} { global_route -end_incremental }
if {[dict size $dirty] > 0 && !$reroute} {
  error "ECO: [dict size $dirty] nets touched without ECO_REROUTE"
}
if {!$reroute} {
  set lost {}
  foreach net $wired {
    if {[$net getWire] eq "NULL"} { lappend lost [$net getName] }
  }
  if {[llength $lost] > 0} {
    error "ECO: [llength $lost] nets lost their wires without a reroute: [lrange $lost 0 9]"
  }
  utl::info FLW 976 "ECO: all [llength $wired] routed nets keep their wires."
}
if {[dict size $dirty] > 0} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
  set drt_iterations [expr {[info exists ::env(ECO_DRT_ITERATIONS)] ? $::env(ECO_DRT_ITERATIONS) : 64}]
  detailed_route -output_drc $drc_report -droute_end_iter $drt_iterations -verbose 1
  set violations 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    foreach line [split [read $channel] "\n"] {
      if {[string match "*violation type*" $line]} { incr violations }
    }
    close $channel
  }
  if {$violations > 0} { error "ECO: $violations routing violations left, see $drc_report" }
}
filler_placement $::env(FILL_CELLS)

# Tie every cell's supply pins, since cells added after the grid (the
# top's own clock buffers among them) were left on no supply net. The
# global connection skips cells marked dont_touch, so the mark is lifted
# for the connection and put back.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
  }
}
if {$floating > 0} { error "ECO: $floating supply pins on no net" }
check_placement -verbose

# Save as the fill stage of the ECO variant
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
