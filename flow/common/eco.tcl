# Timing ECO on a routed level

# Load the routed database of the base flow with both corners, its
# constraints and its extracted wires
source [file join [file dirname [info script]] eco_load.tcl]

# Report the misses before the edit
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# Note each cell's master and place before the edit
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

# A reroute repairs with the routing layers of the flow and incremental
# global routing, whose end drops the detailed wires of every net on a
# changed cell: threshold-voltage swaps made that way left the 11 nets on
# the partition's 4 swapped or set-back cells open in run 008.
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : 0}]
if {$reroute} {
  source [file join [file dirname [info script]] pre_grt.tcl]
  global_route -start_incremental
}

# Repair only a level that misses. Without a reroute, the only repair is
# threshold-voltage swaps, which keep every wire. Repairs that add or
# resize cells need the whole level routed again (see below), which costs
# as long as the route stage, so they run only with ECO_REROUTE set to 1.
set setup_worst [sta::worst_slack_cmd max]
set hold_worst [sta::worst_slack_cmd min]
utl::info FLW 972 "ECO: worst setup slack [format %.2f [sta::time_sta_ui $setup_worst]], hold [format %.2f [sta::time_sta_ui $hold_worst]] on extracted wires."

# Report the hold of the paths from scan_en at the fast corner, which
# sign-off's mode shift judges in release 2.0
if {$scan_en_hold_repair} {
  set scan_en_ends [find_timing_paths -from [get_ports scan_en] -path_delay min -corner fast -group_path_count 1]
  if {![llength $scan_en_ends]} { error "ECO: no hold path from scan_en at the fast corner" }
  set scan_en_end [lindex $scan_en_ends 0]
  utl::info FLW 977 "ECO: worst hold slack from scan_en [format %.2f [sta::time_sta_ui [$scan_en_end slack]]] at the fast corner, at [get_full_name [$scan_en_end pin]], on extracted wires."
}
set setup_trigger [expr {[info exists ::env(ECO_SETUP_TRIGGER)] && $::env(ECO_SETUP_TRIGGER) ne "" ? $::env(ECO_SETUP_TRIGGER) : 0}]
if {$setup_worst < [sta::time_ui_sta $setup_trigger] && !$reroute} {
  # The swaps are chosen in a session of their own (flow/common/eco_swaps.tcl)
  # and made here with plain swaps, which keep every wire
  set swaps_file $::env(RESULTS_DIR)/6_eco_swaps.txt
  file delete $swaps_file
  exec env ECO_SWAPS_FILE=$swaps_file $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
    [file join [file dirname [info script]] eco_swaps.tcl] >& $::env(LOG_DIR)/6_eco_swaps.log
  set channel [open $swaps_file]
  set swap_count 0
  foreach line [split [read $channel] "\n"] {
    if {$line eq ""} continue
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { error "ECO: cannot swap $name to $master_name" }
    if {[pin_shapes $master] ne [pin_shapes [$inst getMaster]]} { error "ECO: $master_name differs in outline or pins from [[$inst getMaster] getName]" }
    $inst swapMaster $master
    incr swap_count
  }
  close $channel
  set setup_worst [sta::worst_slack_cmd max]
  utl::info FLW 973 "ECO: worst setup slack [format %.2f [sta::time_sta_ui $setup_worst]] after $swap_count swaps."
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
