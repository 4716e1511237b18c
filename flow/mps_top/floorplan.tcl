# Top floorplan from the partition size

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set part [[ord::get_db] findMaster mps_part]
if { $part == "NULL" } {
  utl::error FLW 901 "No master mps_part: the partition abstract is not loaded."
}
set part_width [$part getWidth]
set part_height [$part getHeight]

# Find the placement site
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# Read a setting from the environment, else take its default
proc floorplan_setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

# Channel, band and margin in database units
set channel [expr {round([floorplan_setting TOP_CHANNEL 10.0] * $dbu)}]
set band [expr {round([floorplan_setting TOP_BAND 96.0] * $dbu)}]
set margin [expr {8 * $row_height}]

# Grow the band where wide partitions would make the die wider than high,
# unless the band is fixed
set core_width [expr {2 * $part_width + $channel}]
if { [floorplan_setting TOP_BAND_GROW 1] && 2 * $part_height + $band < $core_width } {
  set band [expr {$core_width - 2 * $part_height}]
  utl::warn FLW 904 [format "Band grown to %.3f um to keep the die at least as high as wide." \
    [expr {$band / double($dbu)}]]
}

# Round the core up to whole sites and rows
set core_width [expr {(($core_width + $site_width - 1) / $site_width) * $site_width}]
set core_height [expr {2 * $part_height + $band}]
set core_height [expr {(($core_height + $row_height - 1) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# Check the plan's limits
set channel_um [expr {($core_width - 2 * $part_width) / double($dbu)}]
set band_um [expr {($core_height - 2 * $part_height) / double($dbu)}]
set aspect [expr {double($die_height) / $die_width}]
puts [format "Partition %.3f x %.3f um" [expr {$part_width / double($dbu)}] [expr {$part_height / double($dbu)}]]
puts [format "Die %.3f x %.3f um, aspect %.3f, band %.3f um, channel %.3f um" \
  [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}] $aspect $band_um $channel_um]
if { $channel_um > 12.0 } {
  utl::error FLW 902 "Channel of $channel_um um is wider than 12 um."
}
if { $aspect < 1.0 || $aspect > 1.2 } {
  utl::error FLW 903 "Aspect ratio $aspect lies outside 1.0 to 1.2."
}

# Check the copies' corners against the partition grid, where one is set.
# The corners are those that the macro placement starts from.
set part_grid [floorplan_setting TOP_PART_GRID ""]
if { $part_grid ne "" } {
  lassign $part_grid grid_x grid_y
  set grid_x [expr {round($grid_x * $dbu)}]
  set grid_y [expr {round($grid_y * $dbu)}]
  set west_x $margin
  set east_x [expr {$margin + (($core_width - $part_width) / $site_width) * $site_width}]
  set south_y $margin
  set north_y [expr {$margin + (($core_height - $part_height) / $row_height) * $row_height}]
  foreach {name x y} [list southwest $west_x $south_y northwest $west_x $north_y \
                        northeast $east_x $north_y southeast $east_x $south_y] {
    puts [format "Copy %-9s at %.3f %.3f um" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if { $x % $grid_x != 0 || $y % $grid_y != 0 } {
      utl::error FLW 905 [format "The %s copy at %.3f %.3f um is off the %.3f x %.3f um grid." \
        $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {$grid_x / double($dbu)}] [expr {$grid_y / double($dbu)}]]
    }
  }
}

# Hand the areas to initialize_floorplan
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" \
  [expr {$margin / double($dbu)}] [expr {$margin / double($dbu)}] \
  [expr {($margin + $core_width) / double($dbu)}] [expr {($margin + $core_height) / double($dbu)}]]
unset -nocomplain ::env(CORE_UTILIZATION)
