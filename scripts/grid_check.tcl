# Partition grid check

set failures {}
set checks 0

proc check { name ok detail } {
  puts [format "check %-16s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  incr ::checks
  if { !$ok } {
    lappend ::failures $name
  }
}

proc note { name detail } {
  puts [format "check %-16s note  %s" $name $detail]
}

# Stop with a failure, never a silent pass
proc give_up { reason } {
  puts "GRID CHECK FAIL: $reason"
  exit 1
}

# Take the top from GRID_ODB and the partition from GRID_PART_ODB
foreach name {GRID_ODB GRID_PART_ODB} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    give_up "$name is not set"
  }
  if { ![file exists $::env($name)] } {
    give_up "no database $::env($name)"
  }
}

puts "Reading the top $::env(GRID_ODB)"
read_db $::env(GRID_ODB)
set block [ord::get_db_block]
if { $block == "NULL" } {
  give_up "no block in $::env(GRID_ODB)"
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um { value } {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc dbu { microns } {
  return [expr {round($microns * $::dbu)}]
}

# Read the partition into a database of its own, for its rows and tracks
puts "Reading the partition $::env(GRID_PART_ODB)"
set part_db [odb::dbDatabase_create]
if { [catch {odb::read_db $part_db $::env(GRID_PART_ODB)} message] } {
  give_up "cannot read $::env(GRID_PART_ODB): $message"
}
set part_chip [$part_db getChip]
if { $part_chip == "NULL" } {
  give_up "no chip in $::env(GRID_PART_ODB)"
}
set part_block [$part_chip getBlock]
if { $part_block == "NULL" } {
  give_up "no block in $::env(GRID_PART_ODB)"
}
if { [$part_block getDbUnitsPerMicron] != $dbu } {
  give_up "the partition has [$part_block getDbUnitsPerMicron] database units a micron, the top $dbu"
}
set part_die [$part_block getDieArea]
if { [$part_die xMin] != 0 || [$part_die yMin] != 0 } {
  give_up "the partition's die does not start at its origin"
}

# Move one copy off its place for the test, in this session only
if { [info exists ::env(GRID_CHECK_SHIFT)] && $::env(GRID_CHECK_SHIFT) ne "" } {
  lassign $::env(GRID_CHECK_SHIFT) shift_name shift_um
  set shift_inst [$block findInst $shift_name]
  if { $shift_inst == "NULL" } {
    give_up "no instance $shift_name to shift"
  }
  set location [$shift_inst getLocation]
  $shift_inst setPlacementStatus PLACED
  $shift_inst setLocation [expr {[lindex $location 0] + [dbu $shift_um]}] [lindex $location 1]
  puts "Test: $shift_name moved $shift_um um east, nothing is written"
}

# Site grid of a block's rows, as {site_width row_height phase_x phase_y}
proc row_grid { block label } {
  set rows [$block getRows]
  if { [llength $rows] == 0 } {
    give_up "the $label has no rows"
  }
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set phases {}
  foreach row $rows {
    if { [[$row getSite] getName] ne [$site getName] } {
      give_up "the $label has rows of sites [$site getName] and [[$row getSite] getName]"
    }
    lassign [$row getOrigin] x y
    set phase [list [expr {$x % $site_width}] [expr {$y % $row_height}]]
    if { $phase ni $phases } {
      lappend phases $phase
    }
  }
  if { [llength $phases] != 1 } {
    give_up "the rows of the $label lie on [llength $phases] site grids"
  }
  return [list [$site getName] $site_width $row_height {*}[lindex $phases 0]]
}
lassign [row_grid $block top] top_site site_width row_height top_phase_x top_phase_y
lassign [row_grid $part_block partition] part_site part_site_width part_row_height part_phase_x part_phase_y
puts "Top site $top_site [um $site_width] x [um $row_height] um, partition site $part_site"
if { $part_site ne $top_site || $part_site_width != $site_width || $part_row_height != $row_height } {
  give_up "the partition's site differs from the top's"
}

# Tracks of the routing layers along their preferred direction, sorted
proc layer_tracks { block layer } {
  set grid [$block findTrackGrid $layer]
  if { $grid == "NULL" } {
    return {}
  }
  if { [$layer getDirection] eq "VERTICAL" } {
    return [lsort -integer -unique [$grid getGridX]]
  }
  return [lsort -integer -unique [$grid getGridY]]
}

# Distance from a coordinate to the nearest line of a sorted list
proc nearest_distance { lines value } {
  set index [lsearch -sorted -integer -bisect $lines $value]
  set best 1e18
  foreach candidate [list $index [expr {$index + 1}]] {
    if { $candidate >= 0 && $candidate < [llength $lines] } {
      set best [expr {min($best, abs([lindex $lines $candidate] - $value))}]
    }
  }
  return $best
}

# Coordinate of a partition point in the top, for a copy at x0 y0
proc map_x { x x0 width orient } {
  if { $orient in {MY R180} } {
    return [expr {$x0 + $width - $x}]
  }
  return [expr {$x0 + $x}]
}

proc map_y { y y0 height orient } {
  if { $orient in {MX R180} } {
    return [expr {$y0 + $height - $y}]
  }
  return [expr {$y0 + $y}]
}

# Collect the copies
set copies {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "mps_part" } {
    lappend copies $inst
  }
}
set copies [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $copies]
if { [llength $copies] != 4 } {
  give_up "found [llength $copies] copies of mps_part, expected 4"
}
set master [[lindex $copies 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]

# Partition size against its own database and the grid steps
check size [expr {$width == [$part_die dx] && $height == [$part_die dy]}] \
  "master [um $width] x [um $height] um, partition database [um [$part_die dx]] x [um [$part_die dy]] um"
set step_x [dbu 0.216]
set step_y [dbu 1.08]
check width [expr {$width % $step_x == 0 && ($width / $step_x) % 2 == 1}] \
  "[um $width] um is [format %.3f [expr {double($width) / $step_x}]] x 0.216 um, an odd multiple is needed"
check height [expr {$height % $step_y == 0 && ($height / $step_y) % 2 == 1}] \
  "[um $height] um is [format %.3f [expr {double($height) / $step_y}]] x 1.08 um, an odd multiple is needed"

# Signal pin shapes of the master by layer, and whether it blocks a layer
# over its whole outline
set pin_layers {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer_name [[$box getTechLayer] getName]
      if { $layer_name ni $pin_layers } {
        lappend pin_layers $layer_name
      }
    }
  }
}
proc blocks_outline { master layer_name } {
  foreach box [$master getObstructions] {
    if { [$box getTechLayer] != "NULL" && [[$box getTechLayer] getName] eq $layer_name
         && [$box xMin] <= 0 && [$box yMin] <= 0
         && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight] } {
      return 1
    }
  }
  return 0
}
puts "Partition signal pins on [join [lsort $pin_layers] {, }]"

# M1 and M3 of a copy mirrored about its vertical axis cannot lie on the
# top's tracks together with M5. Their offset is reported, not failed, as
# long as no pin and no top wire can use those tracks over the copy.
set free_layers {}
foreach layer_name {M1 M2 M3} {
  if { $layer_name in $pin_layers } {
    lappend free_layers "a pin on $layer_name"
  }
}
foreach layer_name {M1 M2 M3 M4 M5} {
  if { ![blocks_outline $master $layer_name] } {
    lappend free_layers "$layer_name open over the outline"
  }
}
set mirrored_waiver [expr {[llength $free_layers] == 0}]

# Each copy
set routing_layers {M1 M2 M3 M4 M5}
foreach inst $copies {
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - [$die xMin]}]
  set y0 [expr {[$box yMin] - [$die yMin]}]
  puts "Copy $name $orient at [um $x0] [um $y0] um, [$inst getPlacementStatus]"
  if { $orient ni {R0 MX MY R180} } {
    check "$name orient" 0 "orientation $orient"
    continue
  }
  if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
    check "$name placed" 0 "not placed"
    continue
  }

  # Corner on the 0.432 x 2.16 um grid
  set grid_x [dbu 0.432]
  set grid_y [dbu 2.16]
  check "$name corner" [expr {$x0 % $grid_x == 0 && $y0 % $grid_y == 0}] \
    "[um $x0] [um $y0] um, [um [expr {$x0 % $grid_x}]] and [um [expr {$y0 % $grid_y}]] um off the grid"

  # Site and row boundaries of the copy on the top's
  set site_x [map_x $part_phase_x [$box xMin] $width $orient]
  set row_y [map_y $part_phase_y [$box yMin] $height $orient]
  set site_offset [expr {($site_x - $top_phase_x) % $site_width}]
  set row_offset [expr {($row_y - $top_phase_y) % $row_height}]
  check "$name sites" [expr {$site_offset == 0 && $row_offset == 0}] \
    "sites [um $site_offset] um and rows [um $row_offset] um off the top's"

  # Signal pin centres on the top's tracks. The mapping of each shape is
  # compared with the database's own for pins of one shape.
  set pins 0
  set off_track {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      set shapes [$mpin getGeometry]
      foreach shape $shapes {
        set layer [$shape getTechLayer]
        set x_low [map_x [$shape xMin] [$box xMin] $width $orient]
        set x_high [map_x [$shape xMax] [$box xMin] $width $orient]
        set y_low [map_y [$shape yMin] [$box yMin] $height $orient]
        set y_high [map_y [$shape yMax] [$box yMin] $height $orient]
        if { [llength $shapes] == 1 } {
          set placed [$iterm getBBox]
          if { [$placed xMin] != min($x_low, $x_high) || [$placed yMin] != min($y_low, $y_high) } {
            give_up "$name/[$mterm getName] is placed elsewhere than its orientation maps it"
          }
        }
        if { ![info exists tracks([$layer getName])] } {
          set tracks([$layer getName]) [layer_tracks $block $layer]
        }
        if { [$layer getDirection] eq "VERTICAL" } {
          set doubled [expr {$x_low + $x_high}]
        } else {
          set doubled [expr {$y_low + $y_high}]
        }
        incr pins
        if { $doubled % 2 != 0 || [nearest_distance $tracks([$layer getName]) [expr {$doubled / 2}]] != 0 } {
          lappend off_track "[$mterm getName] ([$layer getName])"
        }
      }
    }
  }
  if { $pins == 0 } {
    check "$name pins" 0 "no signal pin shapes"
  } else {
    check "$name pins" [expr {[llength $off_track] == 0}] \
      "[expr {$pins - [llength $off_track]}] of $pins pin centres on a top track[expr {[llength $off_track] ? ", off: [lrange $off_track 0 4]" : ""}]"
  }

  # Offset of the copy's tracks from the top's, layer by layer
  foreach layer_name $routing_layers {
    set layer [$tech findLayer $layer_name]
    set part_layer [[$part_db getTech] findLayer $layer_name]
    if { $layer == "NULL" || $part_layer == "NULL" } {
      give_up "no layer $layer_name"
    }
    if { ![info exists tracks($layer_name)] } {
      set tracks($layer_name) [layer_tracks $block $layer]
    }
    set part_tracks [layer_tracks $part_block $part_layer]
    if { [llength $tracks($layer_name)] == 0 || [llength $part_tracks] == 0 } {
      give_up "no $layer_name tracks in the [expr {[llength $part_tracks] ? "top" : "partition"}]"
    }
    set offset 0
    foreach line $part_tracks {
      if { [$layer getDirection] eq "VERTICAL" } {
        set mapped [map_x $line [$box xMin] $width $orient]
      } else {
        set mapped [map_y $line [$box yMin] $height $orient]
      }
      set offset [expr {max($offset, [nearest_distance $tracks($layer_name) $mapped])}]
    }
    set detail "[string tolower [$layer getDirection]] tracks [um $offset] um off the top's"
    if { $offset != 0 && $layer_name in {M1 M3} && $orient in {MY R180} } {
      if { $mirrored_waiver } {
        note "$name $layer_name" "$detail, not judged: the partition has no pin on M1 to M3 and its view blocks M1 to M5 over the whole outline"
      } else {
        check "$name $layer_name" 0 "$detail, and the copy is open to top wires: [join $free_layers {, }]"
      }
      continue
    }
    check "$name $layer_name" [expr {$offset == 0}] $detail
  }
}

# Verdict
if { [llength $failures] > 0 } {
  puts "GRID CHECK FAIL: [join $failures {, }]"
  exit 1
}
puts "GRID CHECK PASS: [llength $copies] copies, $checks checks"
