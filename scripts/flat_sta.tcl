# Flat timing of mps_top and its partitions

set corners {SS FF}
set modes {func shift}
set copies {u_part0 u_part1 u_part2 u_part3}
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set lib_families {AO_VT_CORNER_nldm_211120.lib.gz INVBUF_VT_CORNER_nldm_220122.lib.gz
  OA_VT_CORNER_nldm_211120.lib.gz SEQ_VT_CORNER_nldm_220123.lib SIMPLE_VT_CORNER_nldm_211120.lib.gz}
set macros {fakeram7_256x32 fakeram_256x128 fakeram_256x64}

# Read settings from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set work [setting FLAT_WORK build/flat]
set part_netlist [setting FLAT_PART_NETLIST build/signoff/mps_part/layout/final.v]
set top_netlist [setting FLAT_TOP_NETLIST build/signoff/mps_top/layout/final.v]
set budget_file [setting FLAT_BUDGETS signoff/mps_part.toml]
set no_parasitics [expr {[setting FLAT_NO_PARASITICS 0] ne "0"}]
foreach corner $corners {
  set part_spef($corner) [setting FLAT_PART_SPEF_$corner build/signoff/mps_part/parasitics/$corner.spef]
  set top_spef($corner) [setting FLAT_TOP_SPEF_$corner build/signoff/mps_top/parasitics/$corner.spef]
}

# Stop with a failure, never a silent pass
proc give_up {reason} {
  set corner [setting FLAT_CORNER ""]
  puts "FLAT [expr {$corner eq "" ? "" : "$corner "}]FAIL: $reason"
  exit 1
}

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

# Modes to run, and scan_en as data in mode shift
set modes [setting FLAT_MODES $modes]
foreach mode $modes {
  if {$mode ni {func shift}} { give_up "FLAT_MODES names $mode, not func or shift" }
}
set scan_en_timed [setting FLAT_SCAN_EN_TIMED 0]
if {$scan_en_timed ni {0 1}} { give_up "FLAT_SCAN_EN_TIMED is $scan_en_timed, not 0 or 1" }

# Check that every input exists
set inputs [list $part_netlist $top_netlist $budget_file]
if {!$no_parasitics} {
  foreach corner $corners { lappend inputs $part_spef($corner) $top_spef($corner) }
}
foreach path $inputs {
  if {![file readable $path]} { give_up "missing input $path" }
}

# Read budget rows from the partition's sign-off configuration
proc toml_value {text} {
  set text [string trim [regsub {\s+#[^"]*$} $text ""]]
  if {[regexp {^"(.*)"$} $text -> word]} { return $word }
  if {[string index $text 0] eq "\[" && [string index $text end] ne "\]"} { give_up "an array over several lines is not read: $text" }
  if {[regexp {^\[(.*)\]$} $text -> items]} {
    set values {}
    foreach item [split $items ,] {
      set item [string trim $item]
      if {$item eq ""} continue
      lappend values [string trim $item {"}]
    }
    return $values
  }
  return $text
}

proc toml_tables {path table} {
  set rows {}
  set file [open $path]
  set text [read $file]
  close $file
  set inside 0
  set seen 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {!$seen && [regexp {^include\s*=\s*(.*)$} $line -> value]} {
      foreach included [toml_value $value] { lappend rows {*}[toml_tables $included $table] }
      continue
    }
    if {[string index $line 0] eq "\["} {
      if {$inside} { lappend rows $current }
      set inside [expr {$line eq "\[\[$table\]\]"}]
      set current {}
      set seen 1
      continue
    }
    if {$inside && [regexp {^(\w+)\s*=\s*(.*)$} $line -> key value]} {
      dict set current $key [toml_value $value]
    }
  }
  if {$inside} { lappend rows $current }
  return $rows
}

proc in_mode {row mode} {
  if {![dict exists $row modes]} { return 1 }
  expr {$mode in [dict get $row modes]}
}

proc is_wide {row} {
  expr {(![dict exists $row name] || [dict get $row name] eq "*") && ![dict exists $row modes]}
}

# A named row after the catch-all tightens it and is tried first
proc port_rows {path} {
  set found {}
  foreach row [toml_tables $path timing.port] {
    foreach key [dict keys $row] {
      if {$key ni {name modes input_ns output_ns driver load_ff optional}} {
        give_up "$path: timing.port key $key is not handled by this script"
      }
    }
    foreach key {input_ns output_ns} {
      if {![dict exists $row $key] || [is_wide $row]} continue
      set wide -1
      for {set index 0} {$index < [llength $found]} {incr index} {
        set other [lindex $found $index]
        if {[is_wide $other] && [dict exists $other $key]} { set wide $index; break }
      }
      if {$wide < 0} continue
      lassign [dict get [lindex $found $wide] $key] low high
      lassign [dict get $row $key] row_low row_high
      set tight [dict create $key [list [expr {min($low, $row_low)}] [expr {max($high, $row_high)}]]]
      foreach part {name modes} {
        if {[dict exists $row $part]} { dict set tight $part [dict get $row $part] }
      }
      set found [linsert $found $wide $tight]
    }
    lappend found $row
  }
  return $found
}

proc budget_of {rows port key mode} {
  foreach row $rows {
    if {![dict exists $row $key] || ![in_mode $row $mode]} continue
    set names [expr {[dict exists $row name] ? [dict get $row name] : "*"}]
    foreach name $names {
      if {[string match $name $port]} { return [dict get $row $key] }
    }
  }
  return {}
}

# Take the clock uncertainty of the partition's own timing
proc uncertainty_of {path mode} {
  foreach row [toml_tables $path timing.clock] {
    if {[in_mode $row $mode] && [dict exists $row uncertainty_ns]} { return [dict get $row uncertainty_ns] }
  }
  give_up "$path gives no clock uncertainty for mode $mode"
}

set port_rows [port_rows $budget_file]

# Inputs whose setup the partition's SDC declares false in mode func. Only
# scan_in is known: its exception (scan_en at 0 deselects every SI) is
# proved on each final netlist by the scan trace. The list is taken only if
# the SDC still holds that exception, so that removing it brings back the
# budget and the setup check here.
set part_sdc [setting FLAT_PART_SDC constraints/mps_part.sdc]
if {![file readable $part_sdc]} { give_up "missing input $part_sdc" }
set stream [open $part_sdc]
set sdc_text [read $stream]
close $stream
set setup_false_inputs {}
if {[regexp {if \{\$mode eq "func"\} \{\s*(#[^\n]*\n\s*)*set_false_path -setup -from \[get_ports \{scan_in\[\*\]\}\]\s*\}} $sdc_text]} {
  lappend setup_false_inputs scan_in
}
puts "flat: inputs without setup in mode func by $part_sdc: [expr {[llength $setup_false_inputs] ? $setup_false_inputs : "none"}]"

# Margin of every partition pin against its budget. The partition's own
# timing starts an input delay, and ends an output delay, at the clock
# arrival of a reference register near its registers' mean, and takes that
# arrival late on max paths and early on min paths. So, with A the data
# arrival at the pin, R_late the copy's mean late clock arrival at its
# registers at SS and R_early the mean early one at FF:
#   input [min, max]:   A_SS - R_late <= max
#                       A_FF - R_early >= min
#   output [min, max]:  A_SS - R_late <= period - setup uncertainty - max
#                       A_FF - R_early >= hold uncertainty - min
# An input budget is the outside's delay up to the pin, and an output budget
# the outside's share after it, with the uncertainty on the partition's side.
# A is taken at the partition's own cells on the pin's net, so the short wire
# between pin and cell is added to an input and left out of an output.
proc copy_clock_arrival {copy} {
  set early_total 0.0
  set late_total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock clk] {
    if {![string match $copy/* [get_full_name $pin]]} continue
    if {[regexp {^(ICG|fakeram)} [get_property [$pin instance] ref_name]]} continue
    set vertex [lindex [$pin vertices] 0]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$early eq "NULL" || $late eq "NULL"} continue
    set early_total [expr {$early_total + [$early arrival]}]
    set late_total [expr {$late_total + [$late arrival]}]
    incr count
  }
  if {!$count} { give_up "no clocked register found in $copy" }
  return [list [expr {$early_total / $count}] [expr {$late_total / $count}] $count]
}

proc pin_arrival {copy pin side} {
  set direction [get_property $pin direction]
  set found {}
  set held ""
  set cells 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {![$other is_leaf] || ![string match $copy/* [get_full_name $other]]} continue
    if {$direction eq "input" ? ![$other is_load] : ![$other is_driver]} continue
    incr cells
    set value [sta::pin_sim_logic_value $other]
    if {$value in {0 1}} { set held $value; continue }
    set path [sta::vertex_worst_arrival_path [lindex [$other vertices] 0] $side]
    if {$path eq "NULL"} continue
    lappend found [$path arrival]
  }
  $pins finish
  if {[llength $found]} { return [tcl::mathfunc::$side {*}$found] }
  if {$held ne ""} { return "held $held" }
  if {!$cells} { return "unused" }
  return ""
}

proc budget_margins {corner mode side out} {
  global copies port_rows budget_file setup_false_inputs
  lassign [uncertainty_of $budget_file $mode] hold_uncertainty setup_uncertainty
  set period [[sta::find_clock clk] period]
  set label [expr {$mode eq "func" ? "budgets" : "budgets $mode"}]
  set file [open $out w]
  foreach copy $copies {
    lassign [copy_clock_arrival $copy] early late count
    set mean [expr {$side eq "max" ? $late : $early}]
    puts "$label: $copy clock arrival at $count registers, mean early [ps $early] ps, late [ps $late] ps at $corner"
    foreach pin [get_pins $copy/*] {
      set port [$pin port_name]
      if {$port eq "clk"} continue
      set direction [get_property $pin direction]
      set group [regsub {\[\d+\]$} $port ""]
      set key [expr {$direction eq "input" ? "input_ns" : "output_ns"}]
      set budget [budget_of $port_rows $port $key $mode]
      if {![llength $budget]} {
        puts $file [list $copy $port $group $direction $side "no budget" {}]
        continue
      }
      lassign $budget low high
      if {$mode eq "func" && $direction eq "input" && $side eq "max" && $group in $setup_false_inputs} {
        puts $file [list $copy $port $group $direction $side "no setup" $budget]
        continue
      }
      set arrival [pin_arrival $copy $pin $side]
      if {$arrival eq "" || [string match held* $arrival] || $arrival eq "unused"} {
        puts $file [list $copy $port $group $direction $side [expr {$arrival eq "" ? "no arrival" : $arrival}] $budget]
        continue
      }
      set relative [expr {$arrival - $mean}]
      if {$direction eq "input"} {
        set margin [expr {$side eq "max" ? $high * 1e-9 - $relative : $relative - $low * 1e-9}]
      } elseif {$side eq "max"} {
        set margin [expr {$period - $setup_uncertainty * 1e-9 - $high * 1e-9 - $relative}]
      } else {
        set margin [expr {$relative - ($hold_uncertainty - $low) * 1e-9}]
      }
      puts $file [list $copy $port $group $direction $side $margin $budget $relative]
    }
  }
  close $file
}

# Scan-enable pins of the scan flops and clock gates, by copy and top
proc scan_enables {} {
  global copies
  set found [dict create top {}]
  foreach copy $copies { dict set found $copy {} }
  foreach pattern {SDFH* ICG*} {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"] {
      set name [get_full_name $cell]
      set place top
      foreach copy $copies {
        if {[string match $copy/* $name]} { set place $copy }
      }
      dict lappend found $place [get_pins $name/SE]
    }
  }
  return $found
}

# Figures of scan_en in mode shift: worst slack of its paths, and at every
# scan-enable pin whether it is reached and the worst transition there
proc scan_en_figures {corner out} {
  set file [open $out w]
  foreach side [expr {$corner eq "SS" ? {max min} : {min}}] {
    set ends [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { give_up "no [expr {$side eq "max" ? "setup" : "hold"}] path from scan_en at $corner" }
    set end [lindex $ends 0]
    puts $file [list slack $side [$end slack] [get_full_name [$end pin]]]
  }
  dict for {place pins} [scan_enables] {
    set untimed 0
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
      set vertex [lindex [$pin vertices] 0]
      if {[sta::pin_sim_logic_value $pin] in {0 1} || [sta::vertex_worst_arrival_path $vertex max] eq "NULL"} {
        incr untimed
        continue
      }
      set slew [sta::time_ui_sta [get_property $pin slew_max]]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    puts $file [list pins $place [llength $pins] $untimed $worst $worst_pin]
  }
  close $file
}

# Worst hold slack of the paths that leave each copy through an output
# group, that is across its hops to the next copy or to the top
proc hop_holds {out} {
  global copies
  set file [open $out w]
  foreach copy $copies {
    foreach {group patterns} {dl_out {dl_out_sample[*] dl_out_tag[*]} cl_ {cl_valid cl_data[*] cl_done} scan_out {scan_out[*]}} {
      set pins [get_pins -quiet [lmap pattern $patterns { string cat $copy/ $pattern }]]
      if {![llength $pins]} { give_up "$copy has no pin of $group" }
      set ends [find_timing_paths -through $pins -path_delay min -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        puts $file [list $copy $group none -]
        continue
      }
      set end [lindex $ends 0]
      puts $file [list $copy $group [$end slack] [get_full_name [$end pin]]]
    }
  }
  close $file
}

# The top's SPEF with '/' as its divider, so that a flat name that holds a
# '/' (such as u_sample_input.u_ready/_01_, which the SPEF writes with the
# divider '|') is read as one escaped name, as the netlist gives it. The top's
# SPEF names no hierarchy, so no '|' stands in a name.
proc top_spef_copy {corner} {
  global top_spef work
  set source $top_spef($corner)
  set copy $work/top_$corner.spef
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $source] 1]
  if {$divider eq "/"} { return $source }
  if {$divider ne "|"} { give_up "$source has the divider '$divider', which is not read" }
  set in [open $source r]
  set out [open $copy w]
  set section header
  set bars 0
  while {[gets $in line] >= 0} {
    if {[string match {\*DIVIDER *} $line]} {
      puts $out "*DIVIDER /"
      continue
    }
    if {$line eq "*NAME_MAP"} {
      set section names
    } elseif {$section eq "names" && ![regexp {^\*\d+ } $line] && $line ne ""} {
      set section body
    }
    if {$section eq "names" && [regexp {^(\*\d+) (.*)$} $line -> index name]} {
      if {[string first | $name] >= 0} { incr bars }
      set line "$index [string map {/ \\/} $name]"
    } elseif {$section eq "body" && [string first | $line] >= 0} {
      incr bars
    }
    puts $out $line
  }
  close $in
  close $out
  if {$bars} { give_up "$source holds $bars names with the divider '|', which this copy does not read" }
  return $copy
}

# One corner and mode in this process
proc time_corner {corner mode} {
  global lib_dir lib_families macros part_netlist top_netlist copies no_parasitics part_spef top_spef work
  set failures {}
  set tag [expr {$mode eq "func" ? $corner : "$mode $corner"}]
  sta::set_thread_count 1
  suppress_msg 1212

  # Read the corner's libraries
  puts "flat $tag: reading libraries"
  foreach vt {LVT RVT} {
    foreach family $lib_families {
      set path $lib_dir/asap7sc7p5t_[string map [list VT $vt CORNER $corner] $family]
      if {![file readable $path]} { give_up "missing library $path" }
      read_liberty $path
    }
  }
  foreach macro $macros { read_liberty $lib_dir/$macro.lib }

  # Link the top over its partitions
  puts "flat $tag: reading $part_netlist and $top_netlist"
  read_verilog $part_netlist
  read_verilog $top_netlist
  if {![link_design mps_top]} { give_up "mps_top does not link" }
  foreach copy $copies {
    set cell [get_cells -quiet $copy]
    if {![llength $cell] || [get_property $cell ref_name] ne "mps_part"} { give_up "$top_netlist holds no mps_part $copy" }
    if {![llength [get_cells -quiet $copy/*]]} { give_up "$copy is empty: is mps_part defined in $top_netlist too?" }
  }

  # Read parasitics, each copy from the partition's own SPEF. Read the top's
  # first: OpenSTA joins a copy's nets to the top's nets at its pins only in
  # that order, and a top SPEF read later replaces the copy's share.
  if {$no_parasitics} {
    puts "flat $tag: no parasitics read (FLAT_NO_PARASITICS)"
  } else {
    set reads [list [top_spef_copy $corner] ""]
    foreach copy $copies { lappend reads $part_spef($corner) $copy }
    foreach {spef path} $reads {
      puts "flat $tag: reading $spef[expr {$path eq "" ? "" : " into $path"}]"
      set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
      sta::set_path_divider $divider
      if {$path eq ""} { read_spef $spef } else { read_spef -path $path $spef }
      sta::set_path_divider /
    }
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $report -> missing]
        || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
      give_up "report_parasitic_annotation could not be read"
    }
    puts "flat $tag: $missing drivers without parasitics, $partial partly without, before loads are counted"

    # Count only drivers of loaded nets, as parasitics are extracted for wires
    # that reach a load: dummy clock loads and unused inputs drive none.
    set unloaded 0
    set listed {}
    set section ""
    foreach line [split $report \n] {
      if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
        set section [expr {$part eq "" ? "missing" : "partial"}]
        continue
      }
      set name [string trim $line]
      if {$name eq "" || $section eq ""} continue
      set pin [get_pins -quiet $name]
      if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
      } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
      } else {
        give_up "report_parasitic_annotation names $name, which is not found"
      }
      set loads 0
      if {[llength $net] && $net ne "NULL"} {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] { incr loads }
        foreach load [get_ports -quiet -of_objects $net -filter "direction == output"] { incr loads }
      }
      if {$loads == 0} { incr unloaded; continue }
      lappend listed "$section $name"
    }
    puts "flat $tag: [llength $listed] loaded drivers without full parasitics, $unloaded drivers with no load left out"
    foreach entry [lrange $listed 0 19] { puts "  $entry" }
    if {[llength $listed] > 0} { lappend failures "[llength $listed] loaded drivers without full parasitics" }
  }

  # Constrain mode func with propagated clocks and 5% OCV
  puts "flat $tag: reading constraints/mps_top.sdc in mode $mode"
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SCAN_EN_FREE) 0
  set ::env(SCAN_EN_TIMED) $::scan_en_timed
  set ::env(FLOW_PORT_HOLD_MARGIN) 0
  set ::clock_tree_built 1
  read_sdc constraints/mps_top.sdc
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay

  # OpenSTA passes no clock edge through a clock gate whose test enable is
  # held at 1, which leaves the lane registers unclocked in mode shift. Hold
  # the scan flops' SE pins at 1 there instead of the scan_en port, so that
  # the gates stay transparent to the clock and scan_en is timed as data.
  # With FLAT_SCAN_EN_TIMED=1 the top's SDC leaves scan_en free in mode
  # shift, and its paths to the SE pins are timed instead.
  if {$mode eq "shift" && !$::scan_en_timed} {
    unset_case_analysis [get_ports scan_en]
    set enables {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
      lappend enables [get_pins [get_full_name $cell]/SE]
    }
    if {![llength $enables]} { give_up "no scan flop found for mode shift" }
    set_case_analysis 1 $enables
    puts "flat $tag: scan_en held at 1 on the SE pins of [llength $enables] scan flops"
  }

  # The partition's setup exceptions of mode func, at each copy's pins
  foreach copy [expr {$mode eq "func" ? $::copies : {}}] {
    foreach group $::setup_false_inputs {
      set pins [get_pins -quiet $copy/$group\[*\]]
      if {![llength $pins]} { give_up "$copy has no pin $group" }
      set_false_path -setup -through $pins
    }
  }

  # Report setup at SS and hold at both corners
  set checks [expr {$corner eq "SS" ? {setup max hold min} : {hold min}}]
  foreach {check side} $checks {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set failing [sta::endpoint_violation_count $side]
    puts "\nflat $tag: $check, 10 worst paths"
    report_checks -path_delay $side -group_path_count 10 -format summary
    if {$worst > 1e-6} { give_up "no constrained $check path" }
    set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
    puts [format "%scheck %-5s %s  worst %s ps  total %s ps  failing endpoints %d  %s" \
      [expr {$mode eq "func" ? "" : "$mode "}] $check $corner [ps $worst] [ps $total] $failing $verdict]
    if {$verdict ne "PASS"} { lappend failures "$check at $tag" }
  }

  # Measure the partition pins, latest at SS and earliest at FF
  set side [expr {$corner eq "SS" ? "max" : "min"}]
  puts "\nflat $tag: measuring partition pins against $::budget_file ($side bound)"
  budget_margins $corner $mode $side $work/budget_${mode}_$corner.txt

  # Measure hold across the hops
  if {$corner eq "FF"} {
    puts "\nflat $tag: measuring hold across the hops"
    hop_holds $work/hops_$mode.txt
  }

  # Measure scan_en at every scan-enable pin
  if {$mode eq "shift" && $::scan_en_timed} {
    puts "\nflat $tag: measuring scan_en at the scan-enable pins"
    scan_en_figures $corner $work/scan_en_$corner.txt
  }

  if {[llength $failures]} { puts "FLAT $tag FAIL: [join $failures {, }]"; exit 1 }
  puts "FLAT $tag PASS"
}

# Run one corner and mode only, as the loop below asks each process to
if {[setting FLAT_CORNER ""] ne ""} {
  time_corner $::env(FLAT_CORNER) [setting FLAT_MODE func]
  exit 0
}

# Time each mode and corner in a process of its own
file mkdir $work
set failures {}
foreach mode $modes {
  foreach corner $corners {
    set tag [expr {$mode eq "func" ? $corner : "$mode $corner"}]
    set name [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
    file delete $work/budget_${mode}_$corner.txt $work/scan_en_$corner.txt $work/hops_$mode.txt
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_MODE) $mode
    set log [open $work/flat_$name.log w]
    set started [clock seconds]
    set child [open "|[list [info nameofexecutable] -no_init -exit [info script]] 2>@1" r]
    set last ""
    while {[gets $child line] >= 0} {
      puts $line
      puts $log $line
      set last $line
    }
    if {[catch {close $child}] || $last ne "FLAT $tag PASS"} {
      set reason [expr {[regexp {^FLAT .* FAIL: (.*)$} $last -> reason] ? $reason : "$tag did not finish"}]
      if {$reason ni $failures} { lappend failures $reason }
    }
    close $log
    puts "flat $tag: [expr {[clock seconds] - $started}] s, log $work/flat_$name.log"
  }
}
unset ::env(FLAT_CORNER) ::env(FLAT_MODE)

# Combine the budget margins of both corners by mode, copy and port group
foreach mode $modes {
  set label [expr {$mode eq "func" ? "budgets" : "$mode budgets"}]
  set rows {}
  foreach corner $corners {
    set path $work/budget_${mode}_$corner.txt
    if {![file readable $path]} { lappend failures "no budget margins from $mode at $corner"; continue }
    set file [open $path]
    while {[gets $file line] >= 0} { lappend rows $line }
    close $file
  }
  foreach copy [expr {[llength $rows] ? $copies : {}}] {
    puts "\n$label of $copy (margin in ps, worst pin)"
    puts [format "  %-15s %-6s %-12s %-26s %-26s" group dir "budget ps" "max at SS" "min at FF"]
    set copy_failures 0
    set groups {}
    foreach row $rows {
      lassign $row row_copy port group direction side margin budget
      if {$row_copy ne $copy} continue
      dict set groups $group direction $direction
      dict set groups $group budget $budget
      if {![string is double -strict $margin]} {
        if {[string match held* $margin] || $margin in {unused "no setup"}} {
          if {![dict exists $groups $group $side]} { dict set groups $group $side $margin }
          continue
        }
        dict set groups $group $side "$margin $port"
        incr copy_failures
        continue
      }
      set worst [expr {[dict exists $groups $group $side,margin] ? [dict get $groups $group $side,margin] : ""}]
      if {$worst eq "" || $margin < $worst} {
        dict set groups $group $side,margin $margin
        dict set groups $group $side "[ps $margin] $port"
      }
      if {$margin < 0} { incr copy_failures }
    }
    foreach group [lsort [dict keys $groups]] {
      set fields [dict get $groups $group]
      set budget [lmap bound [dict get $fields budget] { format %.0f [expr {$bound * 1e3}] }]
      set max [expr {[dict exists $fields max] ? [dict get $fields max] : "-"}]
      set min [expr {[dict exists $fields min] ? [dict get $fields min] : "-"}]
      puts [format "  %-15s %-6s %-12s %-26s %-26s" $group [dict get $fields direction] [join $budget ..] $max $min]
    }
    puts "$label $copy: [expr {$copy_failures ? "FAIL at $copy_failures pins" : "PASS"}]"
    if {$copy_failures} { lappend failures "$label of $copy" }
  }
}

# Hold across the hops at FF, by mode, sending copy and output group
foreach mode $modes {
  set path $work/hops_$mode.txt
  if {![file readable $path]} { lappend failures "no hop figures from $mode at FF"; continue }
  puts "\nhops in mode $mode: worst hold slack at FF of the paths through each copy's outputs (ps, endpoint)"
  set file [open $path]
  while {[gets $file line] >= 0} {
    lassign $line copy group slack pin
    puts [format "  %-8s %-9s %-8s %s" $copy $group [expr {$slack eq "none" ? "none" : [ps $slack]}] $pin]
  }
  close $file
}

# Sum up scan_en in mode shift by copy and top, from both corners
if {$scan_en_timed && "shift" in $modes} {
  set figures {}
  foreach corner $corners {
    set path $work/scan_en_$corner.txt
    if {![file readable $path]} { lappend failures "no scan_en figures from shift at $corner"; continue }
    set file [open $path]
    while {[gets $file line] >= 0} {
      if {[lindex $line 0] eq "slack"} {
        lassign $line kind side slack pin
        dict set figures slack $side,$corner [list $slack $pin]
      } else {
        lassign $line kind place count untimed slew pin
        dict set figures pins $place $corner [list $count $untimed $slew $pin]
      }
    }
    close $file
  }
  puts "\nscan_en in mode shift (worst transition at the scan-enable pins in ps)"
  puts [format "  %-8s %-8s %-8s %-8s %-8s %s" place "SE pins" untimed SS FF "worst pin at SS"]
  set places [expr {[dict exists $figures pins] ? [dict keys [dict get $figures pins]] : {}}]
  foreach place [concat $copies top] {
    if {$place ni $places} { lappend failures "no scan_en figures of $place"; continue }
    set slews {}
    set counts {}
    set worst_pin -
    foreach corner $corners {
      if {![dict exists $figures pins $place $corner]} { lappend slews -; continue }
      lassign [dict get $figures pins $place $corner] count untimed slew pin
      lappend counts [list $count $untimed]
      lappend slews [ps $slew]
      if {$corner eq "SS"} { set worst_pin $pin }
      if {$count == 0} { lappend failures "no scan-enable pin in $place" }
      if {$untimed > 0} { lappend failures "$untimed scan-enable pins of $place not timed from scan_en" }
    }
    lassign [lindex $counts 0] count untimed
    puts [format "  %-8s %-8s %-8s %-8s %-8s %s" $place $count $untimed {*}$slews $worst_pin]
  }
  foreach {side corner check} {max SS setup min SS hold min FF hold} {
    if {![dict exists $figures slack $side,$corner]} continue
    lassign [dict get $figures slack $side,$corner] slack pin
    puts "scan_en worst $check slack at $corner: [ps $slack] ps at $pin"
    if {$slack < 0} { lappend failures "scan_en $check at $corner" }
  }

  # The copies' scan_en pins against the partition's budget of mode shift
  set rows {}
  foreach corner $corners {
    set path $work/budget_shift_$corner.txt
    if {![file readable $path]} continue
    set file [open $path]
    while {[gets $file line] >= 0} {
      if {[lindex $line 1] eq "scan_en"} { lappend rows $line }
    }
    close $file
  }
  foreach copy $copies {
    set fields {}
    foreach row $rows {
      lassign $row row_copy port group direction side margin budget relative
      if {$row_copy eq $copy} { dict set fields $side [list $margin $relative $budget] }
    }
    if {![dict exists $fields max] || ![dict exists $fields min]
        || ![string is double -strict [lindex [dict get $fields max] 0]]
        || ![string is double -strict [lindex [dict get $fields min] 0]]} {
      puts "scan_en $copy: pin not measured in both corners: FAIL"
      lappend failures "scan_en pin of $copy not measured"
      continue
    }
    lassign [dict get $fields max] late_margin late budget
    lassign [dict get $fields min] early_margin early
    set budget [join [lmap bound $budget { format %.0f [expr {$bound * 1e3}] }] ..]
    set verdict [expr {$late_margin >= 0 && $early_margin >= 0 ? "PASS" : "FAIL"}]
    puts "scan_en $copy: pin [ps $late] ps after the copy's mean late clock arrival at SS, [ps $early] ps after its mean early one at FF, budget $budget ps, margins [ps $late_margin] and [ps $early_margin] ps: $verdict"
  }
}

if {$no_parasitics} { lappend failures "no parasitics" }
if {$modes ne {func shift}} { lappend failures "modes [join $modes { and }] only" }
if {[llength $failures]} {
  puts "FLAT FAIL: [join $failures {, }]"
  exit 1
}
puts "FLAT PASS"
