# Load a routed level for the ECO stage: its database, both corners, its
# constraints and the parasitics extracted from its wires. Sourced by the
# ECO stage (flow/common/eco.tcl) and by its swap session
# (flow/common/eco_swaps.tcl).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_stage [expr {[info exists ::env(ECO_SOURCE_STAGE)] ? $::env(ECO_SOURCE_STAGE) : "6_final"}]
read_db $::env(ECO_SOURCE_DIR)/$source_stage.odb
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(DONT_USE_CELLS)]} { set_dont_use $::env(DONT_USE_CELLS) }

# Time the tree as built, with port budgets against the mean arrival
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# Leave out paths from scan_en where sign-off does not time them. Release
# 1.x holds it constant in both modes, so all of them go. Release 2.0
# (SCAN_EN_HOLD_REPAIR=1) times it in mode shift, so only its setup at the
# functional period goes, and its hold, the same at either period, is kept.
set scan_en_hold_repair [expr {[info exists ::env(SCAN_EN_HOLD_REPAIR)] && $::env(SCAN_EN_HOLD_REPAIR) == 1}]
if {$scan_en_hold_repair} {
  set_false_path -setup -from [get_ports scan_en]
} else {
  set_false_path -from [get_ports scan_en]
}

# Extract the routed wires in a session of its own, since extract_parasitics
# drops the router's patches from the database that it runs on, and load
# them at both corners. The swap session reads the ECO stage's extraction.
set spef $::env(RESULTS_DIR)/6_eco_before.spef
if {![info exists ::eco_swap_session]} {
  set extract_script $::env(RESULTS_DIR)/6_eco_extract.tcl
  set channel [open $extract_script w]
  puts $channel "read_db $::env(ECO_SOURCE_DIR)/$source_stage.odb"
  puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $channel "write_spef $spef"
  close $channel
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $extract_script >& $::env(LOG_DIR)/6_eco_extract.log
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set block [ord::get_db_block]
set db [ord::get_db]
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
