# Flow checks on a placed block

# Load CHECK_ODB with its libraries and CHECK_SDC in mode SIGNOFF_MODE
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set failures 0

proc check {name ok detail} {
  puts [format "check %-12s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} { incr ::failures }
}

# Every endpoint constrained, every input and output with a delay
sta::redirect_string_begin
check_setup -verbose
set report [string trim [sta::redirect_string_end]]
puts $report
check constrained [expr {$report eq ""}] "mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}], check_setup [expr {$report eq "" ? "clean" : "reports the above"}]"

# Macros placed, fixed, in the core and apart
set core [$block getCoreArea]
set problems {}
set macros {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros $inst } }
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend problems "[$inst getName] [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
  }
}
check macros [expr {[llength $macros] > 0 && ![llength $problems]}] "[llength $macros] macros [join [lrange $problems 0 5] {, }]"

# Every supply pin on a net of its kind, and each grid connected
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} { incr open }
  }
}
check supplies [expr {$open == 0}] "$open supply pins on no net of their kind"
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
  check grid_$net $ok [expr {$ok ? "connected" : $message}]
}

if {$failures} {
  puts "FLOW CHECK FAIL: $failures checks failed"
  exit 1
}
puts "FLOW CHECK PASS"
