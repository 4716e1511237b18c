# Swap session of the ECO stage: choose threshold-voltage swaps for the
# setup misses of a routed level and write them as "instance master" lines
# to ECO_SWAPS_FILE. The repair needs the global router in incremental
# mode (without it, a swap crashed in GlobalRouter::addDirtyNet), and with
# it the repair drops the detailed wires of every net on a changed cell.
# This session is therefore thrown away, and the ECO stage makes the same
# swaps on its own database, where a plain swap keeps every wire.

set ::eco_swap_session 1
source [file join [file dirname [info script]] eco_load.tcl]
source [file join [file dirname [info script]] pre_grt.tcl]
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin $margin_setup -repair_tns 100 -sequence vt_swap -skip_pin_swap -verbose

# Keep only the swaps that keep the outline and pins; the few size
# changes that come with them would need new wires
set channel [open $::env(ECO_SWAPS_FILE) w]
set kept 0
set dropped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  set old_master [dict get $before $name]
  set master [$inst getMaster]
  if {$old_master eq [$master getName]} continue
  if {[pin_shapes [$db findMaster $old_master]] eq [pin_shapes $master]} {
    puts $channel [list $name [$master getName]]
    incr kept
  } else {
    incr dropped
  }
}
close $channel
utl::info FLW 977 "ECO swaps: $kept kept, $dropped resized cells left out."
