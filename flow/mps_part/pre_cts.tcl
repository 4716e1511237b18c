# mps_part before the clock tree

# Take the banks off the clock, so that the tree builder does not give
# them a macro tree of their own, clocked well ahead of the registers.
# post_cts.tcl hangs them on the register tree.
set ::bank_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
  set clock_pin [$inst findITerm clk]
  lappend ::bank_clocks [list $inst [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
utl::info FLW 907 "Clock tree: [llength $::bank_clocks] banks held off the tree."
