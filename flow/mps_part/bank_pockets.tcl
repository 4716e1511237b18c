# mps_part check of the room in front of the bank pins, run after the grid.
# Fails when an M5 strap stands less than 4.5 um in front of a bank's pin
# edge, or when a pin's centre is off the M4 track grid (see macros.tcl).
proc check_bank_pockets {{min_pocket 4.5}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set m4 [[$block getTech] findLayer M4]
  lassign [[$block findTrackGrid $m4] getGridPatternY 0] origin count step
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  if {[llength $straps] == 0} { error "bank_pockets: no M5 straps found" }
  set banks 0
  set failures {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr banks
    set box [$inst getBBox]
    set west [expr {[$inst getOrient] in {R0 MX}}]
    set edge [expr {$west ? [$box xMin] : [$box xMax]}]
    set pocket ""
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sy1 <= [$box yMin] || $sy0 >= [$box yMax]} continue
      set d [expr {$west ? $edge - $sx1 : $sx0 - $edge}]
      if {$d < 0} continue
      if {$pocket eq "" || $d < $pocket} { set pocket $d }
    }
    if {$pocket eq ""} { set pocket [expr {$west ? $edge : 1e9}] }
    set pocket_um [expr {$pocket / double($dbu)}]
    if {$pocket_um < $min_pocket} {
      lappend failures "[$inst getName]: strap [format %.2f $pocket_um] um in front of the pins"
    }
    set off 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set pin [$iterm getBBox]
      set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {($centre - $origin) % $step != 0} { incr off }
    }
    if {$off} { lappend failures "[$inst getName]: $off pins off the M4 tracks" }
    utl::info FLW 908 "Bank pocket [$inst getName]: [format %.2f $pocket_um] um, $off pins off track."
  }
  if {$banks != 4} { lappend failures "$banks banks found, 4 expected" }
  if {[llength $failures]} { error "bank_pockets: [join $failures {; }]" }
}
