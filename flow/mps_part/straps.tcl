# mps_part M5 supply straps, shared by the bank placement and the grid.
# Each pair is VSS then VDD, 0.12 um wide with 0.072 um between them. The
# offset is from the core's west edge to the centre of the first strap.
set ::m5_strap_width 0.12
set ::m5_strap_spacing 0.072
set ::m5_strap_pitch 5.4
set ::m5_strap_offset 0.3
# West edge of strap pair k, in database units
proc m5_strap_left {block k} {
  set dbu [$block getDbUnitsPerMicron]
  set core_left [[$block getCoreArea] xMin]
  return [expr {$core_left + round(($::m5_strap_offset - $::m5_strap_width / 2 + $k * $::m5_strap_pitch) * $dbu)}]
}
# Width of a strap pair, in database units
proc m5_pair_width {block} {
  set dbu [$block getDbUnitsPerMicron]
  return [expr {round((2 * $::m5_strap_width + $::m5_strap_spacing) * $dbu)}]
}
