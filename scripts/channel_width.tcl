# Channel widths around the partitions

set limit 12.0

# Stop with a failure, never a silent pass
proc give_up {reason} {
  puts "CHANNEL CHECK FAIL: $reason"
  exit 1
}

if {![info exists ::env(CHECK_ODB)] || $::env(CHECK_ODB) eq ""} { give_up "CHECK_ODB is not set" }
if {![file exists $::env(CHECK_ODB)]} { give_up "no database $::env(CHECK_ODB)" }
puts "Reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { return [expr {$value / double($::dbu)}] }

# Find the partitions and the other macros
set partitions {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$master getName] eq "mps_part"} {
    dict set partitions [$inst getName] $outline
  } else {
    lappend macros $outline
  }
}
if {[dict size $partitions] != 4} {
  give_up "[dict size $partitions] instances of mps_part in [$block getName], expected 4"
}

# A gap that holds a macro is the band, not a plain channel
proc holds_macro {x0 y0 x1 y1} {
  foreach macro $::macros {
    lassign $macro mx0 my0 mx1 my1
    if {$mx0 < $x1 && $x0 < $mx1 && $my0 < $y1 && $y0 < $my1} { return 1 }
  }
  return 0
}

# Gap from one side of an outline to the nearest partition that faces it,
# as {width neighbor x0 y0 x1 y1}, or an empty list
proc facing {name side} {
  lassign [dict get $::partitions $name] x0 y0 x1 y1
  set best {}
  dict for {other outline} $::partitions {
    if {$other eq $name} continue
    lassign $outline ox0 oy0 ox1 oy1
    set low_x [expr {max($x0, $ox0)}]
    set high_x [expr {min($x1, $ox1)}]
    set low_y [expr {max($y0, $oy0)}]
    set high_y [expr {min($y1, $oy1)}]
    switch $side {
      east { set found [expr {$high_y > $low_y && $ox0 >= $x1}]; set region [list [expr {$ox0 - $x1}] $x1 $low_y $ox0 $high_y] }
      west { set found [expr {$high_y > $low_y && $ox1 <= $x0}]; set region [list [expr {$x0 - $ox1}] $ox1 $low_y $x0 $high_y] }
      north { set found [expr {$high_x > $low_x && $oy0 >= $y1}]; set region [list [expr {$oy0 - $y1}] $low_x $y1 $high_x $oy0] }
      south { set found [expr {$high_x > $low_x && $oy1 <= $y0}]; set region [list [expr {$y0 - $oy1}] $low_x $oy1 $high_x $y0] }
    }
    if {$found && (![llength $best] || [lindex $region 0] < [lindex $best 0])} {
      set best [linsert $region 1 $other]
    }
  }
  return $best
}

# Gap from one side of an outline to the die edge, as {width core_width x0 y0 x1 y1}
proc to_edge {name side} {
  lassign [dict get $::partitions $name] x0 y0 x1 y1
  switch $side {
    east { return [list [expr {[$::die xMax] - $x1}] [expr {[$::core xMax] - $x1}] $x1 $y0 [$::die xMax] $y1] }
    west { return [list [expr {$x0 - [$::die xMin]}] [expr {$x0 - [$::core xMin]}] [$::die xMin] $y0 $x0 $y1] }
    north { return [list [expr {[$::die yMax] - $y1}] [expr {[$::core yMax] - $y1}] $x0 $y1 $x1 [$::die yMax]] }
    south { return [list [expr {$y0 - [$::die yMin]}] [expr {$y0 - [$::core yMin]}] $x0 [$::die yMin] $x1 $y0] }
  }
}

# Measure every side of every partition, each pair once
set channels 0
set wide {}
set widest 0.0
set seen {}
foreach name [lsort [dict keys $partitions]] {
  foreach side {west east south north} {
    set gap [facing $name $side]
    if {[llength $gap]} {
      lassign $gap width other x0 y0 x1 y1
      set key [lsort [list $name $other]]
      if {[dict exists $seen $key]} continue
      dict set seen $key 1
      set label [format "%-8s %-5s to %-8s" $name $side $other]
      set extra ""
    } else {
      lassign [to_edge $name $side] width core_width x0 y0 x1 y1
      set label [format "%-8s %-5s to %-8s" $name $side "die edge"]
      set extra [format " (core edge %.2f um)" [um $core_width]]
    }
    if {[holds_macro $x0 $y0 $x1 $y1]} {
      puts [format "band    %s %7.2f um, holds macros, not a plain channel" $label [um $width]]
      continue
    }
    incr channels
    set ok [expr {[um $width] <= $limit}]
    set widest [expr {max($widest, [um $width])}]
    if {!$ok} { lappend wide [string trim $label] }
    puts [format "channel %s %7.2f um%s  %s" $label [um $width] $extra [expr {$ok ? "pass" : "FAIL"}]]
  }
}
if {$channels == 0} { give_up "no plain channel found around the partitions" }

if {[llength $wide]} {
  puts [format "CHANNEL CHECK FAIL: %d of %d channels wider than %.0f um, widest %.2f um" [llength $wide] $channels $limit $widest]
  exit 1
}
puts [format "CHANNEL CHECK PASS: %d channels, widest %.2f um, limit %.0f um" $channels $widest $limit]
