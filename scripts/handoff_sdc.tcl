# Hand-off constraints of one level and mode

set corners $::env(HANDOFF_CORNERS)
set mode $::env(SIGNOFF_MODE)

# Read the libraries of every sign-off corner, so that the reference
# register of the port budgets is the one nearest the mean at all of them
suppress_message STA 1212
define_corners {*}$corners
foreach corner $corners {
  foreach lib_file $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib_file
  }
}
puts "handoff: reading $::env(HANDOFF_ODB)"
read_db $::env(HANDOFF_ODB)

# Read the sign-off extraction of each corner with the divider it names
foreach corner $corners {
  set spef $::env(HANDOFF_SPEF_$corner)
  puts "handoff: reading $spef at $corner"
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

# Stop on a loaded driver without parasitics, which means that the
# extraction names other nets than the database. Unloaded drivers, such as
# unused partition outputs, have no wire to extract.
foreach corner $corners {
  sta::redirect_string_begin
  set failed [catch {report_parasitic_annotation -name $corner -report_unannotated} message]
  set report [sta::redirect_string_end]
  if {$failed} { error $message }
  if {[regexp -all {Found \d+} $report] != 2} { error "cannot read the annotation report of $corner" }
  set loaded {}
  set unloaded 0
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match {Found *} $name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {![llength $net] || $net eq "NULL" || ![llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
      incr unloaded
      continue
    }
    lappend loaded $name
  }
  puts "handoff: $corner extraction leaves [llength $loaded] loaded and $unloaded unloaded drivers without parasitics"
  if {[llength $loaded]} { error "$corner extraction misses loaded drivers such as [lrange $loaded 0 4]" }
}

# Evaluate the constraints as sign-off does, with the clock tree built
puts "handoff: reading $::env(HANDOFF_SDC) in mode $mode"
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
foreach key [array names ::clock_arrival::chosen] {
  puts "handoff: budgets count from [lindex [split $key ,] 1]"
}
foreach corner $corners {
  puts [format "handoff: mean clock arrival at the registers %.1f ps at %s" [mean_clock_arrival clk $corner] $corner]
}

set output $::env(HANDOFF_OUTPUT)
write_sdc -no_timestamp -digits 3 $output

# Keep each constraint once, because a library read at every corner, such
# as an SRAM's, gets its derates written once a corner
set file [open $output]
set lines [split [string trimright [read $file] \n] \n]
close $file
set seen {}
set file [open $output w]
foreach line $lines {
  if {[string index $line 0] ne "#" && [dict exists $seen $line]} continue
  dict set seen $line 1
  puts $file $line
}
close $file
puts "handoff: wrote $output, [dict size $seen] distinct lines"
puts "HANDOFF DONE"
