# Hand-off timing view of one level at one corner

# Read this corner's libraries alone, because with several corners loaded
# the fast view gets the slow clock-to-output
suppress_message STA 1212
foreach lib_file $::env(HANDOFF_LIBS) {
  read_liberty $lib_file
}
puts "handoff: reading $::env(HANDOFF_ODB)"
read_db $::env(HANDOFF_ODB)

# Read the sign-off extraction with the divider it names
proc read_parasitics {spef} {
  puts "handoff: reading $spef"
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $::env(HANDOFF_SPEF)
report_parasitic_annotation

# Read the constraints without their driving cells, because
# write_timing_model counts the clock port's driver into every arc
puts "handoff: reading $::env(HANDOFF_SDC) in mode $::env(SIGNOFF_MODE)"
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {
  puts "handoff: dropped a set_driving_cell"
}
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell ""
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]

# Read the extraction again, because once the constraints have asked for a
# clock arrival the timer keeps reduced nets that miss their later loads
read_parasitics $::env(HANDOFF_SPEF)

# Leave the source latency out of the model
set_clock_latency -source 0 [all_clocks]

set library $::env(HANDOFF_LIBRARY)
set cell [[ord::get_db_block] getName]
write_timing_model -library_name $library -cell_name $cell $::env(HANDOFF_OUTPUT)
puts "handoff: wrote $::env(HANDOFF_OUTPUT)"
puts "HANDOFF DONE"
