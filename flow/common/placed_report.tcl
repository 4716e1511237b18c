# Placed design figures

# Load REPORT_ODB and REPORT_SDC from the results folder
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)

# After the tree, time it as built, with budgets against the mean arrival
set tree [expr {[info exists ::env(REPORT_TREE)] && $::env(REPORT_TREE)}]
if {$tree} {
  set ::clock_tree_built 1
  read_sdc $::env(PART_SDC)
}
estimate_parasitics -placement
set block [ord::get_db_block]

# Timing at each corner
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts "figure setup_wns_${corner}_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]"
  puts "figure hold_wns_${corner}_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]"
}
puts "figure setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -digits 1

# Cells, area and threshold flavours
set cells 0
set area 0.0
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
}
puts "figure placed_cells $cells"
puts "figure cell_area_um2 [format %.0f $area]"
dict for {flavour count} $flavours { puts "figure vt_${flavour}_pct [format %.1f [expr {100.0 * $count / $cells}]]" }
report_design_area

# Clock tree and hold buffers
if {$tree} {
  foreach corner {slow fast} {
    puts "figure clock_mean_${corner}_ps [format %.1f [mean_clock_arrival clk $corner]]"
  }
  report_clock_skew
  set hold_count 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set master [$inst getMaster]
    incr hold_count
    set hold_area [expr {$hold_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  puts "figure hold_buffers $hold_count"
  puts "figure hold_buffer_area_pct [format %.2f [expr {100.0 * $hold_area / $area}]]"
}

# Congestion estimate from a global route of the placed cells
if {[info exists ::env(REPORT_ROUTE)] && $::env(REPORT_ROUTE)} {
  source $::env(PLATFORM_DIR)/fastroute.tcl
  global_route -verbose -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/placed_congestion.rpt
}
