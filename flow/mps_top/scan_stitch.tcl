# Top scan chains ahead of the partitions

source [file join [file dirname [info script]] ../common/scan.tcl]

set block [ord::get_db_block]
set chains 8

# Chain i ends at scan_in[i] of the first partition in the delay-line order
set first_part NULL
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "mps_part" && [regexp {u_part0$} [$inst getName]] } {
    set first_part $inst
  }
}
if { $first_part == "NULL" } {
  utl::error FLW 941 "No partition u_part0 to end the top scan chains at."
}

# Cut the top flops into horizontal stripes of equal count, one a chain,
# each run from the west edge, where scan_in enters, eastward
set flops [lsort -integer -index 2 [scan_flops]]
set total [llength $flops]
if { $total < $chains } {
  utl::error FLW 942 "$total scan flops for $chains chains."
}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set order [lsort -integer -index 1 [lrange $flops $first $last]]

  # Take the partition input off the scan_in port
  set part_in [$first_part findITerm "scan_in\[$chain\]"]
  $part_in disconnect

  # Link scan_in, each flop's QN to the next SI, and the last QN to the partition
  set previous [port_net "scan_in\[$chain\]"]
  foreach entry $order {
    set inst [lindex $entry 0]
    set si [$inst findITerm SI]
    if { [$si getNet] != "NULL" } {
      $si disconnect
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      $qn connect $previous
    }
  }
  $part_in connect $previous
  lappend lengths [llength $order]
}
utl::info FLW 943 "Top scan stitch: $total flops in $chains chains of [join $lengths {, }], each into [$first_part getName]."
estimate_parasitics -placement
