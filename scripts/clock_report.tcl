# Clock report of one level at one corner

set insertion_limit 595.0
set skew_limit 100.0
set tap_limit 15.0
set failures 0

proc check {name ok detail} {
  puts [format "check %-10s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} { incr ::failures }
}

# Stop with a failure, never a silent pass
proc give_up {reason} {
  puts "CLOCK REPORT FAIL: $reason"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
  return $::env($name)
}

proc given {name} {
  return [expr {[info exists ::env($name)] && $::env($name) ne ""}]
}

# Check the inputs before the long steps
set level [setting CHECK_LEVEL]
set corner [setting CHECK_CORNER]
if {$corner ni {slow fast}} { give_up "CHECK_CORNER is $corner, not slow or fast" }
foreach name {CHECK_ODB CHECK_SDC} {
  if {![file exists [setting $name]]} { give_up "no file $::env($name) ($name)" }
}
foreach lib_file [setting CHECK_LIBS] {
  if {![file exists $lib_file]} { give_up "no Liberty file $lib_file" }
}
if {[given CHECK_SPEF] && ![file exists $::env(CHECK_SPEF)]} { give_up "no SPEF $::env(CHECK_SPEF)" }

# Read the partition's own report of the same corner
if {$level eq "mps_top"} {
  set part_report [setting PART_CLOCK_REPORT]
  if {![file exists $part_report]} { give_up "no partition clock report $part_report" }
  set text [read [set file [open $part_report]]]
  close $file
  if {![regexp -line {^Clock report, mps_part, corner (\S+)$} $text -> part_corner]} { give_up "$part_report is no mps_part clock report" }
  if {$part_corner ne $corner} { give_up "$part_report is for corner $part_corner, not $corner" }
  if {![regexp -line {^CLOCK REPORT (PASS|FAIL)} $text]} { give_up "$part_report has no verdict, so it is incomplete" }
  foreach name {registers internal_min_ps internal_mean_ps internal_max_ps} {
    if {![regexp -line "^figure $name (\[0-9.\]+)\$" $text -> value]} { give_up "no figure $name in $part_report" }
    set part($name) $value
  }
  set part_source "database and parasitics not named"
  if {[regexp -line {^Database (.*)$} $text -> part_db] && [regexp -line {^Parasitics (.*)$} $text -> part_parasitics]} {
    set part_source "$part_db, parasitics $part_parasitics"
  }
}

puts "Clock report, $level, corner $corner"
puts "Database $::env(CHECK_ODB)"
if {$level eq "mps_top"} {
  puts [format "Partition internal insertion from %s: min %.1f, mean %.1f, max %.1f ps over %d registers" \
    $part_report $part(internal_min_ps) $part(internal_mean_ps) $part(internal_max_ps) $part(registers)]
  puts "Partition report made on $part_source"
}

# Load the corner's Liberty, the database and the constraints
foreach lib_file $::env(CHECK_LIBS) {
  read_liberty $lib_file
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} { give_up "the database holds [$block getName], not $level" }
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# Propagate the clock here too, because an ideal clock would meet every limit
set_propagated_clock [all_clocks]

# Read the extracted parasitics, or else estimate them from a global route.
# A database without one is routed here first, which takes some minutes.
if {[given CHECK_SPEF]} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted, $::env(CHECK_SPEF)"
} else {
  source [setting LAYER_PARASITICS_FILE]
  set parasitics "estimated from the database's global route"
  if {![grt::have_routes]} {
    foreach name {PLATFORM_DIR MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER} { setting $name }
    source $::env(PLATFORM_DIR)/fastroute.tcl
    puts "Global route for the parasitic estimate"
    global_route -allow_congestion
    set parasitics "estimated from a global route made here, no SPEF given"
  }
  estimate_parasitics -global_routing
}
puts "Parasitics $parasitics"

# Find the arrivals
sta::worst_slack_cmd max

# Rising clock arrival at a pin in ps, or empty. It is taken midway between
# the early and the late arrival, so the SDC's 5% derates cancel and the
# figure is the insertion delay of the corner itself.
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late in {"" NULL} || $early in {"" NULL}} { return "" }
  return [expr {([$late arrival] + [$early arrival]) / 2 * 1e12}]
}
set source_arrival [arrival [sta::get_port_pin [get_ports clk]]]
if {$source_arrival eq ""} { give_up "no clock arrival at the clk port" }
puts [format "Arrivals in ps from the clk port (%.1f ps), rising edge, midway between early and late" $source_arrival]

# Insertion at the level's own flops and SRAMs, as {insertion pin} by kind
set registers {flops {} SRAMs {}}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  if {$master eq "NULL"} { give_up "no master for [get_full_name $cell]" }
  if {[$master getName] eq "mps_part"} continue
  set latency [arrival $pin]
  if {$latency eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict lappend registers [expr {[$master isBlock] ? "SRAMs" : "flops"}] \
    [list [expr {$latency - $source_arrival}] [get_full_name $pin]]
}
if {[llength $unclocked]} { give_up "[llength $unclocked] register clock pins without a clock arrival: [lrange $unclocked 0 4]" }
if {![llength [dict get $registers flops]]} { give_up "no flop clock pins in $level" }

# Own insertion table
proc row {label records} {
  set records [lsort -real -index 0 $records]
  set sum 0.0
  foreach record $records { set sum [expr {$sum + [lindex $record 0]}] }
  set mean [expr {$sum / [llength $records]}]
  puts [format "%-16s %7d %8.1f %8.1f %8.1f  %s" $label [llength $records] \
    [lindex $records 0 0] $mean [lindex $records end 0] [lindex $records end 1]]
  return [list [lindex $records 0] $mean [lindex $records end]]
}
puts ""
puts [format "%-16s %7s %8s %8s %8s  %s" "Registers ($corner)" count min mean max "latest pin"]
set own {}
dict for {kind records} $registers {
  if {[llength $records]} { row "$level $kind" $records }
  lappend own {*}$records
}
lassign [row "$level all" $own] own_first own_mean own_last
lassign $own_first own_min own_min_pin
lassign $own_last own_max own_max_pin

# Partition taps at the top
set taps {}
foreach cell [get_cells -filter "ref_name == mps_part" *] {
  set latency [arrival [get_pins [get_full_name $cell]/clk]]
  if {$latency eq ""} { give_up "no clock arrival at [get_full_name $cell]/clk" }
  dict set taps [get_full_name $cell] [expr {$latency - $source_arrival}]
}

# A partition ends here, with the figures that the top reads from its report
if {![dict size $taps]} {
  if {$level eq "mps_top"} { give_up "no mps_part instance in $level" }
  puts ""
  puts "figure registers [llength $own]"
  puts [format "figure internal_min_ps %.1f" $own_min]
  puts [format "figure internal_mean_ps %.1f" $own_mean]
  puts [format "figure internal_max_ps %.1f" $own_max]
  check insertion [expr {$own_max <= $insertion_limit}] \
    [format "max %.1f ps at %s, limit %.0f ps" $own_max $own_max_pin $insertion_limit]
  if {$failures} {
    puts "CLOCK REPORT FAIL: $level $corner"
    exit 1
  }
  puts "CLOCK REPORT PASS: $level $corner"
  exit 0
}
if {[dict size $taps] != 4} { give_up "[dict size $taps] partition instances, expected 4" }

# Tap table, with each copy's registers at its tap plus the partition's
# internal insertion, and a CSV of it
set tap_min [tcl::mathfunc::min {*}[dict values $taps]]
set tap_max [tcl::mathfunc::max {*}[dict values $taps]]
puts ""
puts "Partition taps, and the registers of each copy"
puts [format "%-16s %7s %8s %8s %8s %8s" "Taps ($corner)" tap offset min mean max]
set csv "corner,instance,tap_ps,offset_ps,register_min_ps,register_mean_ps,register_max_ps\n"
dict for {name tap} [lsort -stride 2 $taps] {
  set figures [list $tap [expr {$tap - $tap_min}]]
  foreach figure {internal_min_ps internal_mean_ps internal_max_ps} { lappend figures [expr {$tap + $part($figure)}] }
  puts [format "%-16s %7.1f %8.1f %8.1f %8.1f %8.1f" $name {*}$figures]
  append csv [format "%s,%s,%.1f,%.1f,%.1f,%.1f,%.1f\n" $corner $name {*}$figures]
}
if {[given CHECK_CSV]} {
  set file [open $::env(CHECK_CSV) w]
  puts -nonewline $file $csv
  close $file
  puts "Wrote $::env(CHECK_CSV)"
}

# Every register of both levels: the top's own, and each partition copy's
set earliest [list $own_min $own_min_pin]
set latest [list $own_max $own_max_pin]
set total [expr {$own_mean * [llength $own]}]
set count [llength $own]
dict for {name tap} $taps {
  if {$tap + $part(internal_min_ps) < [lindex $earliest 0]} {
    set earliest [list [expr {$tap + $part(internal_min_ps)}] "the earliest register of $name"]
  }
  if {$tap + $part(internal_max_ps) > [lindex $latest 0]} {
    set latest [list [expr {$tap + $part(internal_max_ps)}] "the latest register of $name"]
  }
  set total [expr {$total + ($tap + $part(internal_mean_ps)) * $part(registers)}]
  incr count $part(registers)
}
puts [format "%-16s %7d %8s %8.1f %8.1f %8.1f" "both levels" $count "" [lindex $earliest 0] [expr {$total / $count}] [lindex $latest 0]]
puts ""

check taps [expr {$tap_max - $tap_min <= $tap_limit}] \
  [format "spread %.1f ps, from %.1f to %.1f ps, limit %.0f ps" [expr {$tap_max - $tap_min}] $tap_min $tap_max $tap_limit]
lassign $earliest earliest_time earliest_pin
lassign $latest latest_time latest_pin
check insertion [expr {$latest_time <= $insertion_limit}] \
  [format "max %.1f ps at %s, limit %.0f ps" $latest_time $latest_pin $insertion_limit]
check skew [expr {$latest_time - $earliest_time <= $skew_limit}] \
  [format "%.1f ps across both levels, from %.1f ps at %s to %.1f ps at %s, limit %.0f ps" \
    [expr {$latest_time - $earliest_time}] $earliest_time $earliest_pin $latest_time $latest_pin $skew_limit]
if {$failures} {
  puts "CLOCK REPORT FAIL: $level $corner, $failures of 3 checks failed"
  exit 1
}
puts "CLOCK REPORT PASS: $level $corner"
