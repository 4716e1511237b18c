# Partition abstract for one corner

set corner $::env(ABSTRACT_CORNER)
set part_db $::env(ABSTRACT_SOURCE_DB)
set out_dir $::env(ABSTRACT_DIR)
file mkdir $out_dir
puts "Abstract of $part_db, corner $corner"

# Database and the Liberty of this corner alone, because with both corners
# loaded the fast view gets the slow clock-to-output.
read_db $part_db
if { $corner eq "typical" } {
  set lib_files [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
  set lib_files $::env([string toupper $corner]_LIB_FILES)
}
foreach lib_file $lib_files {
  read_liberty $lib_file
}

# Stage of the database, from its name
regexp {^(\d)_} [file tail $part_db] -> stage
set ::clock_tree_built [expr {$stage >= 4}]

# Read the partition SDC without its driving cells, because
# write_timing_model counts the clock port's driver into every arc.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell { args } {
  puts "Abstract: dropped a set_driving_cell"
}
read_sdc $::env(PART_SDC)
rename set_driving_cell ""
rename set_driving_cell_kept set_driving_cell

# Parasitics as the stage gives them. A database after global route is
# estimated from its routes, since the placement estimate put the internal
# clock insertion 75 ps under the global route's (run 005).
source $::env(LAYER_PARASITICS_FILE)
set spef [file rootname $part_db].spef
if { $stage >= 6 && [file exists $spef] } {
  read_spef $spef
} elseif { $stage >= 5 && [grt::have_routes] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}

# Leave the source latency out of the model
set_clock_latency -source 0 [all_clocks]

# Record the internal clock insertion for the top's own tree
set insertion 0.0
if { $stage >= 4 } {
  set insertion [mean_clock_arrival clk]
}
set out [open $out_dir/mps_part_$corner.insertion w]
puts $out $insertion
close $out
puts "Internal clock insertion at $corner: $insertion ps"

# Write the views
write_timing_model -library_name mps_part_$corner -cell_name mps_part $out_dir/mps_part_$corner.lib
puts "Wrote $out_dir/mps_part_$corner.lib"

# Write the LEF in the slow session only, since the corners run side by side
if { $corner eq "slow" } {
  # Obstruct the whole outline on every occupied layer. Bloating alone takes
  # the bounding box of the shapes, which grows from the global route's
  # (1.08, 1.057) um to the routed block's (1.075, 0.181) um once detailed
  # routing uses the strip under the rows: the top of run 007 was routed on
  # the smaller abstract and drew M1 to M5 wires in that strip (the LEF
  # comparison failed on 9 layers). This obstruction lives in this session
  # only; the partition's database is not written.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M1] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  write_abstract_lef -bloat_occupied_layers $out_dir/mps_part.lef
  puts "Wrote $out_dir/mps_part.lef"
}
