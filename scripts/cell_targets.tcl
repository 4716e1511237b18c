# Cell targets of one level

set failures 0

proc check {name ok detail} {
  puts [format "check %-12s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} { incr ::failures }
}

# Stop with a failure, never a silent pass
proc give_up {reason} {
  puts "TARGETS CHECK FAIL: $reason"
  exit 1
}

# Take the database, the level and the utilization limit (percent) from the environment
foreach name {CHECK_ODB CHECK_LEVEL CHECK_UTIL_MAX} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
set util_max $::env(CHECK_UTIL_MAX)
if {![string is double -strict $util_max]} { give_up "CHECK_UTIL_MAX is not a number: $util_max" }
if {![file exists $::env(CHECK_ODB)]} { give_up "no database $::env(CHECK_ODB)" }

puts "Reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $::env(CHECK_LEVEL)} { give_up "the database holds [$block getName], not $::env(CHECK_LEVEL)" }
set dbu [$block getDbUnitsPerMicron]
proc area {master} { return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}] }

# Sort the instances. Physical-only cells go by LEF class and by name, so
# that a decap that a LEF files under CORE SPACER still counts as a decap.
set cells 0
set cell_area 0.0
set slvt 0
set macro_area 0.0
set hold_count 0
set hold_area 0.0
set hold_masters {}
set physical {filler 0 tap 0 decap 0}
set physical_area {filler 0.0 tap 0.0 decap 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
    continue
  }
  if {[string match DECAP* $name]} {
    set kind decap
  } elseif {[string match TAPCELL* $name] || $type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set kind tap
  } elseif {[string match FILL* $name] || $type eq "CORE_SPACER"} {
    set kind filler
  } else {
    set kind cell
  }
  if {$kind ne "cell"} {
    dict incr physical $kind
    dict set physical_area $kind [expr {[dict get $physical_area $kind] + [area $master]}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [area $master]}]
  if {[string match *_SL $name]} { incr slvt }

  # Hold repair in the resizer names each buffer it inserts hold<number>
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + [area $master]}]
    dict incr hold_masters $name
  }
}
if {$cells == 0} { give_up "no standard cells in $::env(CHECK_ODB)" }
puts [format "Standard cells %d, %.1f um2; macros %.1f um2" $cells $cell_area $macro_area]
dict for {kind count} $physical {
  puts [format "Left out: %d %s cells, %.1f um2" $count $kind [dict get $physical_area $kind]]
}
puts "Hold buffers, named hold<number>, by master: [expr {$hold_count ? [lsort -stride 2 -index 1 -integer -decreasing $hold_masters] : {none}}]"

# SLVT share of cells
set slvt_pct [expr {100.0 * $slvt / $cells}]
check slvt [expr {$slvt_pct <= 25.0}] [format "%.2f%% of cells (%d of %d), limit 25%%" $slvt_pct $slvt $cells]

# Hold-buffer share of standard-cell area
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
check hold [expr {$hold_pct <= 10.0}] \
  [format "%.2f%% of standard-cell area (%d buffers, %.1f um2), limit 10%%" $hold_pct $hold_count $hold_area]

# Utilization of the core
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set util_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
check utilization [expr {$util_pct <= $util_max}] \
  [format "%.1f%% of %.1f um2 core (cells %.1f%%, macros %.1f%%), limit %s%%" $util_pct $core_area \
    [expr {100.0 * $cell_area / $core_area}] [expr {100.0 * $macro_area / $core_area}] $util_max]

if {$failures} {
  puts "TARGETS CHECK FAIL: $::env(CHECK_LEVEL), $failures of 3 checks failed"
  exit 1
}
puts "TARGETS CHECK PASS: $::env(CHECK_LEVEL)"
