# Clock trunk and H-tree of the top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The tree builder skips a net whose driver is a cell of its own buffer list,
# so the trunk and H use a cell outside that list.
set ::trunk_cell BUFx12f_ASAP7_75t_L

proc um { value } {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc centre { box } {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest free site to a point for a cell of the given width, as {x y orient},
# clear of row ends and of fixed cells, so that a tree buffer can be fixed there
proc nearest_site { x y width } {
  set block [ord::get_db_block]
  set fixed {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} } {
      set box [$inst getBBox]
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set best {}
  set best_distance 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if { abs($row_y - $y) >= $best_distance } {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set blocking {}
    foreach other $fixed {
      lassign $other x0 y0 x1 y1
      if { $row_y < $y1 && $row_y + [$box dy] > $y0 } {
        lappend blocking [list $x0 $x1]
      }
    }
    set low [expr {[$box xMin] + 4 * $site_width}]
    set high [expr {[$box xMax] - 4 * $site_width - $width}]
    for {set step 0} {$step < 400} {incr step} {
      set offset [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_width}]
      set start_x [expr {min(max($x, $low), $high)}]
      set site_x [expr {[$box xMin] + (($start_x - [$box xMin]) / $site_width) * $site_width + $offset}]
      set distance [expr {abs($site_x - $x) + abs($row_y - $y)}]
      if { $distance >= $best_distance } {
        break
      }
      if { $site_x < $low || $site_x > $high } {
        continue
      }
      set clear 1
      foreach other $blocking {
        lassign $other x0 x1
        if { $site_x < $x1 && $site_x + $width > $x0 } {
          set clear 0
          break
        }
      }
      if { $clear } {
        set best [list $site_x $row_y [$row getOrient]]
        set best_distance $distance
        break
      }
    }
  }
  if { $best == {} } {
    utl::error FLW 954 "No free site near [um $x] [um $y] for a clock buffer."
  }
  return $best
}

# Insert one tree buffer at a point, driving the given loads or all of them
proc tree_buffer { name net x y {loads {}} {cell ""} } {
  if { $cell == "" } {
    set cell $::trunk_cell
  }
  set width [[[ord::get_db] findMaster $cell] getWidth]
  lassign [nearest_site $x $y $width] x y orient
  set args [list -buffer_cell $cell -net $net -location [list [um $x] [um $y]] \
    -buffer_name $name -net_name ${name}_out]
  if { [llength $loads] > 0 } {
    lappend args -load_pins $loads
  }
  set buffer [get_full_name [insert_buffer {*}$args]]
  lappend ::tree_buffers $buffer

  # Fix it on its site, so that legalization moves the cells around it instead
  set inst [[ord::get_db_block] findInst $buffer]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM

  # Take the names from the buffer, since insert_buffer numbers them
  set out_net [[$inst findITerm Y] getNet]
  puts [format "Clock buffer %-16s at %8.3f %8.3f um, drives %s" $buffer [um $x] [um $y] [$out_net getName]]
  return [$out_net getName]
}

# Clock port and the four partition taps
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
lassign [centre [$clock_port getBBox]] port_x port_y
set ::taps [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "mps_part" && [regexp {u_part(\d)$} [$inst getName] -> index] } {
    dict set ::taps $index [$inst findITerm clk]
  }
}
if { [dict size $::taps] != 4 } {
  utl::error FLW 951 "Found [dict size $::taps] partition clock pins, expected 4."
}

# Clock pins of some partitions, for insert_buffer
proc tap_pins { indices } {
  set pins {}
  foreach index $indices {
    set iterm [dict get $::taps $index]
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $pins
}

# H centre and arm ends from the tap positions
foreach index {0 1 2 3} {
  lassign [centre [[dict get $::taps $index] getBBox]] tap_x($index) tap_y($index)
}
set west_x [expr {($tap_x(0) + $tap_x(1)) / 2}]
set east_x [expr {($tap_x(2) + $tap_x(3)) / 2}]
set centre_x [expr {($west_x + $east_x) / 2}]
set centre_y [expr {($tap_y(0) + $tap_y(1) + $tap_y(2) + $tap_y(3)) / 4}]
puts [format "H centre %.3f %.3f um, arms %.3f um, bar %.3f and %.3f um" \
  [um $centre_x] [um $centre_y] [um [expr {$east_x - $centre_x}]] \
  [um [expr {$tap_y(1) - $centre_y}]] [um [expr {$centre_y - $tap_y(0)}]]]

# Take the SRAMs off the clock, so that the tree builder does not give them
# a macro tree of their own, clocked well ahead of the registers.
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if { [string match fakeram* [[$inst getMaster] getName]] } {
    set clock_pin [$inst findITerm clk]
    lappend ::sram_clocks [list [$inst getName] [[$clock_pin getNet] getName]]
    $clock_pin disconnect
  }
}
utl::info FLW 952 "Clock tree: [llength $::sram_clocks] SRAMs held off the tree."

# Trunk buffers along the south edge of the band, the first where the trunk
# enters the band over u_part0
set ::tree_buffers {}
set inset [expr {3 * $dbu}]
set south_y [expr {$tap_y(0) + $inset}]
set north_y [expr {$tap_y(1) - $inset}]
# Buffer the port where it enters, so that the outside driver sees a short
# wire and a strong cell drives the trunk north to the band
set net [tree_buffer clk_port [$clock_net getName] $port_x $port_y]
set net [tree_buffer clk_trunk0 $net $port_x $south_y]
set net [tree_buffer clk_trunk1 $net [expr {($port_x + $centre_x) / 2}] $south_y]
set net [tree_buffer clk_hcentre $net $centre_x $centre_y]

# The H runs its bar north and south from the centre and its arms along the
# band edges, because the SRAMs leave no rows for buffers on the centre line.
# Each arm buffer stands at the foot of the bar and drives one arm to its tap.
# With HTREE_ARMS_AT_TAPS=1 each arm buffer stands below its tap instead, and
# the arms join the bar's net. The global router keeps only clock nets that
# drive no register clock pin on the clock layers, so an arm that drives its
# partition's pin gets whatever layer the router picks: one arm of release
# 2.0 went on M2 and its tap came 30 ps after the others.
set arms_at_taps [expr {[info exists ::env(HTREE_ARMS_AT_TAPS)] && $::env(HTREE_ARMS_AT_TAPS) == 1}]
foreach index {0 1 2 3} arm_x [list [expr {$centre_x - $inset}] [expr {$centre_x - $inset}] \
          [expr {$centre_x + $inset}] [expr {$centre_x + $inset}]] \
        arm_y [list $south_y $north_y $north_y $south_y] {
  if { $arms_at_taps } {
    set arm_x $tap_x($index)
  }
  tree_buffer clk_harm$index $net $arm_x $arm_y [tap_pins $index]
}

# Root of the top's own registers beside the H centre, for the tree builder
set own_loads {}
foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
  if { [get_full_name [get_cells -of_objects $pin]] ni $::tree_buffers } {
    lappend own_loads $pin
  }
}
set own_net [tree_buffer clk_own $net $centre_x [expr {$centre_y - $inset}] $own_loads]
utl::info FLW 953 "Clock tree: [llength $own_loads] registers below clk_own."

# Keep the resizer off the trunk and H
set_dont_touch [get_cells $::tree_buffers]

# Build a tree below clk_own only, so that the trunk and H stay as placed.
# Branch points that fall on an SRAM are left to the legalizer, which puts
# them beside it. The tree builder's own detour took them further from the
# flops between the SRAMs, and those flops were clocked 20 ps late.
set ::env(CTS_ARGS) [list -clk_nets $own_net -sink_clustering_enable \
  -no_obstruction_aware -distance_between_buffers 40 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}]
