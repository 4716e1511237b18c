# Clock-to-output of the slow and fast timing views

# Collect the delay tables of clock-to-output arcs by pin and table
proc clock_to_output {path} {
  set found {}
  set pin ""
  set clocked 0
  set table ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      set clocked 0
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
      set clocked [expr {$type in {rising_edge falling_edge}}]
    } elseif {[regexp {^\s*(\w+)\s*\([^)]*\)\s*\{} $line -> group]} {
      set table [expr {$group in {cell_rise cell_fall} ? $group : ""}]
    } elseif {$clocked && $table ne "" && [regexp {values\((.*)\)\s*;} $line -> numbers]} {
      dict lappend found "$pin $table" {*}[split [string map {\" "" " " "" \\ ""} $numbers] ,]
    }
  }
  close $file
  return $found
}

# Collect the clock tree paths by pin, type and table
proc clock_tree_paths {path} {
  set found {}
  set pin ""
  set type ""
  set table ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> timing_type]} {
      set type [expr {$timing_type in {min_clock_tree_path max_clock_tree_path} ? $timing_type : ""}]
    } elseif {[regexp {^\s*(\w+)\s*\([^)]*\)\s*\{} $line -> group]} {
      set table [expr {$group in {cell_rise cell_fall} ? $group : ""}]
    } elseif {$type ne "" && $table ne "" && [regexp {values\("([-0-9.]+)"\)\s*;} $line -> value]} {
      dict set found "$pin $type $table" $value
    }
  }
  close $file
  return $found
}

set slow_file $::env(HANDOFF_SLOW)
set fast_file $::env(HANDOFF_FAST)

# Read both views back
suppress_message STA 1212
read_liberty $slow_file
read_liberty $fast_file

# Compare every table entry, which must be smaller at the fast corner
set slow [clock_to_output $slow_file]
set fast [clock_to_output $fast_file]
if {![dict size $slow]} { error "$slow_file has no clock-to-output arc" }
set lowest 1e9
set highest 0
set pins {}
dict for {key slow_values} $slow {
  if {![dict exists $fast $key]} { error "$fast_file lacks the $key of $slow_file" }
  set fast_values [dict get $fast $key]
  if {[llength $fast_values] != [llength $slow_values]} { error "$key has tables of different sizes" }
  foreach slow_value $slow_values fast_value $fast_values {
    if {$fast_value >= $slow_value} {
      error "[lindex $key 0]: fast clock-to-output $fast_value is not below the slow $slow_value"
    }
    set ratio [expr {$fast_value / $slow_value}]
    set lowest [expr {min($lowest, $ratio)}]
    set highest [expr {max($highest, $ratio)}]
  }
  dict set pins [lindex $key 0] 1
}
puts [format "handoff: clock-to-output of %s is %.2f to %.2f of %s at %d outputs" \
  [file tail $fast_file] $lowest $highest [file tail $slow_file] [dict size $pins]]

# Every clock tree path at the fast corner must lie between 0.45 and 0.85 of
# the slow one. The cells' and wires' fast delays are 0.50 to 0.65 of the
# slow ones in both levels' clock-to-output arcs, and a clock tree path is
# made of the same cells and wires, so a ratio outside the band means that
# the view's sinks differ from corner to corner.
set slow [clock_tree_paths $slow_file]
set fast [clock_tree_paths $fast_file]
if {![dict size $slow]} { error "$slow_file has no clock tree path" }
set bad {}
dict for {key slow_value} $slow {
  if {![dict exists $fast $key]} { error "$fast_file lacks the $key of $slow_file" }
  set fast_value [dict get $fast $key]
  set ratio [expr {$fast_value / $slow_value}]
  puts [format "handoff: %s %s: %.1f ps fast, %.1f ps slow, ratio %.2f" [file rootname [file tail $fast_file]] $key $fast_value $slow_value $ratio]
  if {$ratio < 0.45 || $ratio > 0.85} { lappend bad [format "%s %.2f" $key $ratio] }
}
if {[llength $bad]} {
  error "clock tree paths of [file tail $fast_file] against [file tail $slow_file] outside 0.45 to 0.85: [join $bad {, }]"
}
puts [format "handoff: clock tree paths of %s are 0.45 to 0.85 of %s (%d values)" \
  [file tail $fast_file] [file tail $slow_file] [dict size $slow]]
puts "HANDOFF DONE"
