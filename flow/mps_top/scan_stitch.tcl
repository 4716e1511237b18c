# Top scan chains behind the partitions

source [file join [file dirname [info script]] ../common/scan.tcl]

set block [ord::get_db_block]
set chains 8

# Find the last partition in the delay-line order
set last_part [$block findInst u_part3]
if { $last_part == "NULL" || [[$last_part getMaster] getName] != "mps_part" } {
  utl::error FLW 941 "No partition u_part3 to start the top scan chains at."
}

# Cut the top flops into horizontal stripes of equal count, one a chain
set flops [lsort -integer -index 2 [scan_flops]]
set total [llength $flops]
if { $total < $chains } {
  utl::error FLW 942 "$total scan flops for $chains chains."
}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set stripe [lrange $flops $first $last]

  # Check that the partition output drives the port, directly or through
  # the port buffer that placement put in
  set part_out [$last_part findITerm "scan_out\[$chain\]"]
  set part_net [$part_out getNet]
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set reached [expr { $part_net != "NULL" && $part_net == $port_net }]
  if { !$reached && $part_net != "NULL" } {
    foreach load [$part_net getITerms] {
      if { ![$load isInputSignal] || ![string match BUF* [[[$load getInst] getMaster] getName]] } continue
      lassign [signal_iterms [$load getInst]] inputs outputs
      if { [[lindex $outputs 0] getNet] == $port_net } { set reached 1 }
    }
  }
  if { !$reached } {
    utl::error FLW 944 "u_part3 scan_out\[$chain\] does not drive port scan_out\[$chain\]."
  }

  # Move the partition output onto a net of its own
  $part_out disconnect
  set previous [odb::dbNet_create $block "scan_part_out_$chain"]
  $part_out connect $previous

  # Order the stripe: west of the partition pin out along the upper half and
  # back along the lower half, then east to the port
  set pin_box [$part_out getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set west {}
  set east {}
  foreach entry $stripe {
    if { [lindex $entry 1] < $pin_x } { lappend west $entry } else { lappend east $entry }
  }
  set west [lsort -integer -index 2 $west]
  set half [expr {[llength $west] / 2}]
  set out [lsort -integer -decreasing -index 1 [lrange $west $half end]]
  set back [lsort -integer -index 1 [lrange $west 0 [expr {$half - 1}]]]
  set order [concat $out $back [lsort -integer -index 1 $east]]

  # Link the partition output, each flop's QN to the next SI, and the last
  # QN to the port through a buffer of its own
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
  drive_port "scan_out\[$chain\]" $previous BUFx4_ASAP7_75t_L
  lappend lengths [llength $order]
}
utl::info FLW 943 "Top scan stitch: $total flops in $chains chains of [join $lengths {, }], each behind [$last_part getName]."
estimate_parasitics -placement
