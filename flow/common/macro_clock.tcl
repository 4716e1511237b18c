# Clock an SRAM from the tree

# Drive a macro's clock pin from its own buffer beside the pin, fed by the
# net that feeds the given leaf's buffer, so that the macro gets the leaf's
# latency without loading the leaf with its pin and the wire to it.
proc hang_macro_clock { inst clock_pin leaf_net buffer_master {levels 1} } {
  set block [ord::get_db_block]
  set parent_net $leaf_net
  for {set level 0} {$level < $levels} {incr level} {
    set leaf_buffer ""
    foreach iterm [$parent_net getITerms] {
      if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
    }
    if {$leaf_buffer eq ""} {
      utl::error FLW 909 "Clock tree: net [$parent_net getName] has no driver."
    }
    set parent_net ""
    foreach iterm [$leaf_buffer getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set parent_net [$iterm getNet] }
    }
    if {$parent_net eq ""} {
      utl::error FLW 910 "Clock tree: buffer [$leaf_buffer getName] has no input net."
    }
  }

  # Place the buffer just outside the macro, level with its clock pin
  set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]"
  set master [[ord::get_db] findMaster $buffer_master]
  set buffer [odb::dbInst_create $block $master $name]
  set pin_box [$clock_pin getBBox]
  set macro_box [$inst getBBox]
  set x [expr {[$macro_box xMin] - [$master getWidth] - 2000}]
  if {abs([$pin_box xMin] - [$macro_box xMin]) > abs([$pin_box xMax] - [$macro_box xMax])} {
    set x [expr {[$macro_box xMax] + 2000}]
  }
  $buffer setLocation $x [$pin_box yMin]
  $buffer setPlacementStatus PLACED

  # Connect it between the leaf's parent and the macro
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $parent_net }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  $clock_pin connect $net
  utl::info FLW 911 "Clock tree: [$inst getName] on its own $buffer_master beside [$leaf_buffer getName], fed by [$parent_net getName]."
}
