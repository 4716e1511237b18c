# Function cone of a netlist

# Stop with a failure, never a silent pass
proc give_up {reason} {
  puts "FUNCTION CHECK FAIL: $reason"
  exit 1
}

# Read a database, or a Verilog netlist on the LEF views
foreach name {CHECK_NETLIST CHECK_LEVEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
set netlist $::env(CHECK_NETLIST)
if {![file exists $netlist]} { give_up "no netlist $netlist" }
if {[file extension $netlist] eq ".odb"} {
  puts "Reading $netlist"
  read_db $netlist
} else {
  if {![info exists ::env(CHECK_LEFS)] || $::env(CHECK_LEFS) eq ""} { give_up "CHECK_LEFS is not set" }
  foreach lef $::env(CHECK_LEFS) {
    if {![file exists $lef]} { give_up "no LEF $lef" }
    puts "Reading $lef"
    read_lef $lef
  }
  puts "Reading $netlist"
  read_verilog $netlist

  # Hide the warning on every master without Liberty, since only LEF
  # directions are read
  suppress_message ORD 2011
  link_design $::env(CHECK_LEVEL)
}
set block [ord::get_db_block]
if {[$block getName] ne $::env(CHECK_LEVEL)} { give_up "the netlist holds [$block getName], not $::env(CHECK_LEVEL)" }

# Scan connections carry no function. Every flop's QN is stitched into the
# next flop's SI and the chains end at scan_out, so without this rule every
# register would reach an output.
proc scan_pin {mterm} {
  set name [$mterm getName]
  return [expr {$name eq "SI" || [string match scan_in* $name]}]
}
proc scan_port {bterm} { return [string match scan_out* [$bterm getName]] }

proc signal_pin {mterm} { return [expr {[$mterm getSigType] in {SIGNAL CLOCK}}] }
proc output_pin {mterm} { return [expr {[signal_pin $mterm] && [$mterm getIoType] in {OUTPUT INOUT}}] }
proc input_pin {mterm} { return [expr {[signal_pin $mterm] && [$mterm getIoType] in {INPUT INOUT}}] }

# Sort the instances. A cell without a signal output (tap, filler, decap,
# antenna diode) is physical only. A register has a clock input pin.
set cells {}
set macros {}
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set drives 0
  set clocked 0
  foreach mterm [$master getMTerms] {
    if {[output_pin $mterm]} { set drives 1 }
    if {[input_pin $mterm] && [$mterm getSigType] eq "CLOCK"} { set clocked 1 }
  }
  if {!$drives} {
    dict incr physical [$master getName]
    continue
  }
  lappend cells $inst
  set register([$inst getId]) $clocked
}
puts "Instances: [llength $cells] cells, [llength $macros] macros, [tcl::mathop::+ 0 {*}[dict values $physical]] physical only"

# Walk back from a list of nets through the drivers' input pins. A driver
# that is already marked, or for which the stop test holds, ends the walk.
# Returns the instances marked.
proc walk {nets mark_name stop} {
  upvar #0 $mark_name mark
  set marked {}
  array set seen {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[info exists seen([$net getId])]} continue
      set seen([$net getId]) 1
      foreach iterm [$net getITerms] {
        if {![output_pin [$iterm getMTerm]]} continue
        set inst [$iterm getInst]
        set id [$inst getId]
        if {[info exists mark($id)] || [{*}$stop $inst]} continue
        set mark($id) 1
        lappend marked $inst
        foreach pin [$inst getITerms] {
          set mterm [$pin getMTerm]
          if {![input_pin $mterm] || [scan_pin $mterm]} continue
          set pin_net [$pin getNet]
          if {$pin_net ne "NULL"} { lappend next $pin_net }
        }
      }
    }
    set nets $next
  }
  return $marked
}

# Seed from the output ports and the macros' input pins, scan aside
set seeds {}
set port_count 0
set macro_pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK} || [$bterm getIoType] ni {OUTPUT INOUT} || [scan_port $bterm]} continue
  incr port_count
  if {[$bterm getNet] ne "NULL"} { lappend seeds [$bterm getNet] }
}
foreach inst $macros {
  set function([$inst getId]) 1
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {![input_pin $mterm] || [scan_pin $mterm] || [$iterm getNet] eq "NULL"} continue
    incr macro_pin_count
    lappend seeds [$iterm getNet]
  }
}
puts "Seeds: $port_count output ports, $macro_pin_count macro input pins"

# Walk the function cone, through the D and clock pins of registers
proc never {inst} { return 0 }
set function_cells [walk $seeds function never]
puts "Function cone: [llength $function_cells] cells"

# Walk the buffers and inverters that only carry a scan chain, to report
# them apart. The walk stops at registers and at every other gate, so that
# a register seen only by the next flop's SI still serves no function.
proc is_register {inst} { return $::register([$inst getId]) }
proc not_buffer {inst} {
  if {[is_register $inst]} { return 1 }
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[input_pin $mterm]} { incr inputs }
  }
  return [expr {$inputs != 1}]
}
array set scan_mark [array get function]
set scan_seeds {}
foreach inst [concat $cells $macros] {
  foreach iterm [$inst getITerms] {
    if {[scan_pin [$iterm getMTerm]] && [$iterm getNet] ne "NULL"} { lappend scan_seeds [$iterm getNet] }
  }
}
foreach bterm [$block getBTerms] {
  if {[scan_port $bterm] && [$bterm getNet] ne "NULL"} { lappend scan_seeds [$bterm getNet] }
}
set scan_cells [walk $scan_seeds scan_mark not_buffer]
puts "Scan path only: [llength $scan_cells] cells"

# Find the clock nets, back from every clock pin through the drivers
# that are not registers
array set clock_net {}
set nets {}
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [input_pin [$iterm getMTerm]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
}
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    if {[info exists clock_net([$net getId])]} continue
    set clock_net([$net getId]) 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![output_pin [$iterm getMTerm]] || [[$inst getMaster] isBlock] || [is_register $inst]} continue
      foreach pin [$inst getITerms] {
        if {[input_pin [$pin getMTerm]] && [$pin getNet] ne "NULL"} { lappend next [$pin getNet] }
      }
    }
  }
  set nets $next
}

# Report apart a cell outside the cone that hangs on a clock net and drives
# nothing. Clock tree synthesis places such dummy loads to balance the tree.
proc dummy_load {inst} {
  if {[is_register $inst]} { return 0 }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {[output_pin $mterm] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { return 0 }
    if {[input_pin $mterm] && ($net eq "NULL" || ![info exists ::clock_net([$net getId])])} { return 0 }
  }
  return 1
}

# List the rest by master
set dead {}
set dead_masters {}
set loads {}
set load_masters {}
set registers 0
foreach inst $cells {
  if {[info exists function([$inst getId])] || [info exists scan_mark([$inst getId])]} continue
  if {[dummy_load $inst]} {
    lappend loads $inst
    dict incr load_masters [[$inst getMaster] getName]
    continue
  }
  lappend dead $inst
  dict incr dead_masters [[$inst getMaster] getName]
  if {[is_register $inst]} { incr registers }
}
dict for {master count} $physical {
  puts [format "physical %-28s %6d" $master $count]
}
set scan_masters {}
foreach inst $scan_cells { dict incr scan_masters [[$inst getMaster] getName] }
dict for {master count} $scan_masters {
  puts [format "scan     %-28s %6d" $master $count]
}
dict for {master count} $load_masters {
  puts [format "load     %-28s %6d" $master $count]
}
dict for {master count} $dead_masters {
  puts [format "unused   %-28s %6d" $master $count]
}
proc by_name {a b} { return [string compare [$a getName] [$b getName]] }
foreach inst [lsort -command by_name $loads] {
  puts "clock load: [$inst getName] ([[$inst getMaster] getName])"
}
foreach inst [lsort -command by_name $dead] {
  puts "no function: [$inst getName] ([[$inst getMaster] getName])"
}

puts "Apart: [tcl::mathop::+ 0 {*}[dict values $physical]] physical only, [llength $scan_cells] on scan paths only, [llength $loads] clock dummy loads"
puts "Cells serving no function: [llength $dead] of [llength $cells], $registers of them registers"
if {[llength $dead]} {
  puts "FUNCTION CHECK FAIL"
  exit 1
}
puts "FUNCTION CHECK PASS"
