# Boxes of the placed top for its picture

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

# Die outline
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Instances by kind
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { $name == "mps_part" } {
    set kind partition
  } elseif { [string match fakeram* $name] } {
    set kind sram
  } elseif { [string match TAPCELL* $name] } {
    continue
  } elseif { [string match clk_* [$inst getName]] || [string match clkbuf* [$inst getName]] } {
    set kind clock
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Signal pins
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
puts "Wrote $::env(PICTURE_BOXES)"
