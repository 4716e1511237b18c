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

# The model's clock tree paths leave sinks out. On run 012's top at the
# fast corner they were 128.9 to 146.0 ps, within the partitions' clock
# pins (122.5 to 145.1 ps), while the top's flops are clocked from 255.7 ps
# and the partitions' registers up to 344.4 ps; at the slow corner the
# maximum was a flop's. Write the clock latency of every register, SRAM and
# partition clock pin, with the partitions' internal latency, into the
# clock pin's min and max clock tree paths.
proc clock_latency {clock_name} {
  sta::redirect_string_begin
  report_clock_latency -clocks [get_clocks $clock_name] -include_internal_latency -digits 5
  set text [sta::redirect_string_end]
  set edge ""
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(rise|fall) -> (rise|fall)\s*$} $line -> from to]} {
      set edge [expr {$from eq $to ? $from : ""}]
    } elseif {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> low high]} {
      dict set found $edge [list $low $high]
      set edge ""
    }
  }
  foreach edge {rise fall} {
    if {![dict exists $found $edge]} {
      error "report_clock_latency gave no $edge latency of clock $clock_name:\n$text"
    }
  }
  return $found
}

proc set_clock_tree_paths {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set pin ""
  set type ""
  set table ""
  set replaced {}
  set output {}
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> type]} {
    } elseif {[regexp {timing_type\s*:} $line]} {
      set type ""
    } elseif {[regexp {^\s*(\w+)\s*\([^)]*\)\s*\{} $line -> group]} {
      set table [expr {$group eq "cell_rise" ? "rise" : $group eq "cell_fall" ? "fall" : ""}]
    } elseif {$type ne "" && $table ne "" && [regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> head old tail]} {
      set clocks {}
      foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
          if {[get_full_name $source] eq $pin} { lappend clocks [get_name $clock] }
        }
      }
      if {[llength $clocks] != 1} { error "clock pin $pin is the source of [llength $clocks] clocks" }
      set clock_name [lindex $clocks 0]
      if {![info exists latency($clock_name)]} { set latency($clock_name) [clock_latency $clock_name] }
      set new [lindex [dict get $latency($clock_name) $table] [expr {$type eq "min" ? 0 : 1}]]
      puts [format "handoff: %s clock tree path of %s %s: %.1f ps (model %.1f ps)" $type $pin $table $new $old]
      set line "$head[format %.5f $new]$tail"
      dict set replaced "$pin $type $table" 1
      set table ""
    }
    lappend output $line
  }
  set pins [lsort -unique [lmap key [dict keys $replaced] { lindex $key 0 }]]
  if {[llength $pins] == 0 || [dict size $replaced] != 4 * [llength $pins]} {
    error "$path: [dict size $replaced] clock tree path values at [llength $pins] clock pins, not four a pin"
  }
  set file [open $path w]
  puts -nonewline $file [join $output "\n"]
  close $file
}
set_clock_tree_paths $::env(HANDOFF_OUTPUT)
puts "handoff: wrote $::env(HANDOFF_OUTPUT)"
puts "HANDOFF DONE"
