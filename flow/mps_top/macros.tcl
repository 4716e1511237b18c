# Partition and SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set ::site_width [$site getWidth]
set ::row_height [$site getHeight]

proc um { value } {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Track origin and step of a routing layer along its preferred direction
proc track_pattern { layer } {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if { [$layer getDirection] == "VERTICAL" } {
    set lines [$grid getGridX]
  } else {
    set lines [$grid getGridY]
  }
  return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}

# Whether every pin center lies on a track of its layer with the macro at a point
proc pins_on_track { pins tracks x y } {
  foreach pin $pins {
    lassign $pin layer pin_x pin_y
    lassign [dict get $tracks [$layer getName]] origin step
    if { [$layer getDirection] == "VERTICAL" } {
      set offset [expr {($x + $pin_x - $origin) % $step}]
    } else {
      set offset [expr {($y + $pin_y - $origin) % $step}]
    }
    if { $offset != 0 } {
      return 0
    }
  }
  return 1
}

# Place a macro near a point, on the site grid and with every signal pin on its track
proc place_on_grid { inst x y orient } {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]

  # Start from the nearest site and row
  set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $::site_width) * $::site_width}]
  set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $::row_height) * $::row_height}]

  # Pin centers in the oriented frame, with the tracks of their layers
  set pins {}
  set tracks [dict create]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if { $orient in {MY R180} } {
          set pin_x [expr {$width - $pin_x}]
        }
        if { $orient in {MX R180} } {
          set pin_y [expr {$height - $pin_y}]
        }
        lappend pins [list $layer $pin_x $pin_y]
        if { ![dict exists $tracks [$layer getName]] } {
          dict set tracks [$layer getName] [track_pattern $layer]
        }
      }
    }
  }

  # Try site and row steps outward from the point until the pins land on
  # tracks, then, for a macro whose size allows no such place, steps of the
  # manufacturing grid
  set steps {0}
  for {set k 1} {$k <= 16} {incr k} {
    lappend steps -$k $k
  }
  set fine_steps {0}
  for {set k 1} {$k < 48} {incr k} {
    lappend fine_steps -$k $k
  }
  foreach {step_list unit_x unit_y} [list $steps $::site_width $::row_height $fine_steps 1 1] {
    foreach step_y $step_list {
      set try_y [expr {$y + $step_y * $unit_y}]
      if { $try_y < [$core yMin] || $try_y + $height > [$core yMax] } {
        continue
      }
      foreach step_x $step_list {
        set try_x [expr {$x + $step_x * $unit_x}]
        if { $try_x < [$core xMin] || $try_x + $width > [$core xMax] } {
          continue
        }
        if { [pins_on_track $pins $tracks $try_x $try_y] } {
          if { $unit_x == 1 } {
            utl::warn FLW 925 "[$inst getName] $orient is off the site grid: its size puts no place there with its pins on track."
          }
          place_macro -macro_name [$inst getName] -location [list [um $try_x] [um $try_y]] \
            -orientation $orient -exact
          return
        }
      }
    }
  }
  utl::error FLW 923 "No place on grid and track for [$inst getName] near [um $x] [um $y]."
}

# Collect the macros by master
set parts [dict create]
set sample_rams {}
set table_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    mps_part {
      if { ![regexp {u_part(\d)$} [$inst getName] -> index] } {
        utl::error FLW 921 "Partition [$inst getName] has no chain index."
      }
      dict set parts $index $inst
    }
    fakeram_256x128 { lappend sample_rams $inst }
    fakeram_256x64 { lappend table_rams $inst }
  }
}
if { [dict size $parts] != 4 || [llength $sample_rams] != 4 || [llength $table_rams] != 1 } {
  utl::error FLW 922 "Expected 4 partitions, 4 sample SRAMs and 1 path table,\
    found [dict size $parts], [llength $sample_rams] and [llength $table_rams]."
}

# Partitions 2x2 with their north edges on the band and east edges on the channel
set part_master [[dict get $parts 0] getMaster]
set part_width [$part_master getWidth]
set part_height [$part_master getHeight]
set west_x [$core xMin]
set south_y [$core yMin]
set east_x [expr {$west_x + (([$core dx] - $part_width) / $::site_width) * $::site_width}]
set north_y [expr {$south_y + (([$core dy] - $part_height) / $::row_height) * $::row_height}]
set part_places [dict create \
  0 [list $west_x $south_y R0] \
  1 [list $west_x $north_y MX] \
  2 [list $east_x $north_y R180] \
  3 [list $east_x $south_y MY]]
dict for {index place} $part_places {
  lassign $place x y orient
  set inst [dict get $parts $index]
  place_on_grid $inst $x $y $orient
}

# Band and channel between the placed partitions
set band_low [[[dict get $parts 0] getBBox] yMax]
set band_high [[[dict get $parts 1] getBBox] yMin]
set channel [expr {[[[dict get $parts 3] getBBox] xMin] - [[[dict get $parts 0] getBBox] xMax]}]
puts [format "Band %.3f to %.3f um (%.3f um), channel %.3f um" [um $band_low] [um $band_high] \
  [um [expr {$band_high - $band_low}]] [um $channel]]
if { [um $channel] > 12.0 } {
  utl::error FLW 924 "Channel of [um $channel] um is wider than 12 um."
}

# Sample SRAMs in two facing pairs, pins toward the logic between them
set sram_master [[lindex $sample_rams 0] getMaster]
set sram_height [$sram_master getHeight]
set sram_y [expr {$band_low + (($band_high - $band_low - $sram_height) / 2 / $::row_height) * $::row_height}]
set input_zone [expr {round(12.0 * $dbu / $::site_width) * $::site_width}]
set pair_gap [expr {round(20.0 * $dbu / $::site_width) * $::site_width}]
set back_gap [expr {4 * $::site_width}]
set x [expr {$west_x + $input_zone}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $sample_rams] \
        orient {MY R0 MY R0} gap [list $pair_gap $back_gap $pair_gap 0] {
  place_on_grid $inst $x $sram_y $orient
  set x [expr {[[$inst getBBox] xMax] + $gap}]
}

# Path table toward the east, pins facing west
set table [lindex $table_rams 0]
set table_master [$table getMaster]
set output_zone [expr {round(14.0 * $dbu / $::site_width) * $::site_width}]
set table_x [expr {[$core xMax] - $output_zone - [$table_master getWidth]}]
set table_x [expr {$west_x + (($table_x - $west_x) / $::site_width) * $::site_width}]
set table_y [expr {$band_low + (($band_high - $band_low - [$table_master getHeight]) / 2 / $::row_height) * $::row_height}]
place_on_grid $table $table_x $table_y R0

# Report and lock every macro
foreach inst [concat [dict values $parts] $sample_rams $table_rams] {
  set box [$inst getBBox]
  puts [format "%-40s %-5s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  $inst setPlacementStatus FIRM
}
