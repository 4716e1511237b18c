# Scan insertion by location

# Swap every plain flop for the scan flop of the same drive and Vt, with
# SE on the enable port. SI stays open until the chains are stitched.
proc scan_swap {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} $name -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { error "scan_swap: no scan twin for $name" }

    # Rebuild the instance, since swapMaster wants equal pin counts
    set inst_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      dict set nets [[$iterm getMTerm] getName] $net
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  }

  # Stop on any register that has no scan twin
  set plain {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} { lappend plain "[$inst getName] ($name)" }
  }
  if {[llength $plain]} { error "scan_swap: registers left without scan: [lrange $plain 0 9]" }
  utl::info FLW 901 "Scan swap: $swapped flops now scan flops."
  return $swapped
}

# The scan flops of the block, each as {inst x y}
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $flops
}

# Net on a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Drop a net that drives nothing any more, with its tie cells
proc drop_if_unloaded {net} {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} return
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  odb::dbNet_destroy $net
}

proc signal_iterms {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
    if {[$iterm isOutputSignal]} { lappend outputs $iterm }
  }
  return [list $inputs $outputs]
}

# Drive an output port from a net, dropping its tie cell if the tie then
# drives nothing. With a buffer master named, the port gets a buffer of its
# own, so that the chain's last flop sees no port load: the port buffer that
# placement put in front of the tie is kept and fed from the net, or a new
# one is placed at the pin.
proc drive_port {name net {buffer ""}} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old eq $net} return
  if {$buffer ne "" && $old ne "NULL"} {
    set drivers {}
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { incr loads }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 1 && [llength $drivers] == 1} {
      set inst [[lindex $drivers 0] getInst]
      lassign [signal_iterms $inst] inputs outputs
      if {[string match BUF* [[$inst getMaster] getName]] && [llength $inputs] == 1} {
        set input [lindex $inputs 0]
        set feed [$input getNet]
        $input disconnect
        if {$feed ne "NULL"} { drop_if_unloaded $feed }
        $input connect $net
        return
      }
    }
  }
  if {$old ne "NULL"} {
    $bterm disconnect
    drop_if_unloaded $old
  }
  if {$buffer eq ""} {
    $bterm connect $net
    return
  }

  set master [[ord::get_db] findMaster $buffer]
  if {$master eq "NULL"} { utl::error FLW 981 "Scan port buffer $buffer is not in the libraries." }
  set inst [odb::dbInst_create $block $master "scan_port_buf_[string map {[ _ ] {}} $name]"]
  lassign [signal_iterms $inst] inputs outputs
  if {[llength $inputs] != 1 || [llength $outputs] != 1} { utl::error FLW 982 "Scan port buffer $buffer is not a buffer." }
  [lindex $inputs 0] connect $net
  set port_net [odb::dbNet_create $block "scan_port_net_[string map {[ _ ] {}} $name]"]
  [lindex $outputs 0] connect $port_net
  $bterm connect $port_net
  set core [$block getCoreArea]
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Cut the flops into vertical stripes of equal count, one a chain, and run
# each chain south along the west half of its stripe and back north along
# the east half, so that it starts and ends at the north edge.
proc scan_stitch {chains in_format out_format {port_buffer ""}} {
  set flops [lsort -integer -index 1 [scan_flops]]
  set total [llength $flops]
  if {$total < $chains} { error "scan_stitch: $total scan flops for $chains chains" }
  set lengths {}

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set stripe [lrange $flops $first $last]
    set half [expr {[llength $stripe] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 2 [lrange $stripe $half end]]
    set order [concat $down $up]

    # Link scan in, each flop's QN to the next SI, and the last QN to scan out
    set previous [port_net [format $in_format $chain]]
    foreach entry $order {
      set inst [lindex $entry 0]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create [ord::get_db_block] "scan_chain${chain}_[$inst getName]"]
        $qn connect $previous
      }
    }
    drive_port [format $out_format $chain] $previous $port_buffer
    lappend lengths [llength $order]
  }
  utl::info FLW 902 "Scan stitch: $total flops in $chains chains of [join $lengths {, }]."
}
