# mps_top constraints

# Mode and options
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "mps_top.sdc: unknown mode $mode" }
set scan_en_free [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)}]
set scan_en_timed 0
if {[info exists ::env(SCAN_EN_TIMED)]} { set scan_en_timed $::env(SCAN_EN_TIMED) }
if {[info exists ::SCAN_EN_TIMED]} { set scan_en_timed $::SCAN_EN_TIMED }
if {$scan_en_timed eq ""} { set scan_en_timed 0 }
if {$scan_en_timed ni {0 1}} { error "mps_top.sdc: SCAN_EN_TIMED is $scan_en_timed, not 0 or 1" }
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Clock
set period [dict get {func 941 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {$tree_built} { set_propagated_clock [get_clocks clk] }

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% because their Liberty is a typical view only.
# The partition banks are there only in flat timing, where the partitions
# are read as netlists.
foreach name {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  set cells [get_lib_cells -quiet */$name]
  if {![llength $cells]} continue
  set_timing_derate -early 0.90 -cell_delay $cells
  set_timing_derate -late 1.10 -cell_delay $cells
}

# Hold scan_en at its mode value for sign-off. The flow leaves it free
# (SCAN_EN_FREE=1) so that shift paths are timed and get hold repair.
# With SCAN_EN_TIMED=1 (release 2.0) scan_en stays free in mode shift as
# well, so that its paths to every SE pin and clock gate test enable are
# timed against its shift budget, and every functional path at the shift
# period covers the capture cycle. Release 1.x holds it at 1 there.
if {!$scan_en_free && !($scan_en_timed && $mode eq "shift")} {
  set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budgets by mode: samples, configuration, reports, then reset and scan
if {$mode eq "func"} {
  set sample_in 470
  set config_in 420
  set report_in 470
  set other_in 470
  set any_out 380
} else {
  set sample_in 4000
  set config_in 4000
  set report_in 4000
  set other_in 4000
  set any_out 4000
}

# Extra hold margin on the data inputs
# The flow sets FLOW_PORT_HOLD_MARGIN to push hold repair further on the
# paths from the input ports, because global route estimates their long nets
# slow at FF. Run 009 lost up to 27 ps of hold slack on them between global
# route and the extracted wires, against 1.7 ps on average. Sign-off and the
# ECO stage leave it unset.
set in_min 0
if {[info exists ::env(FLOW_PORT_HOLD_MARGIN)] && $::env(FLOW_PORT_HOLD_MARGIN) ne ""} {
  set in_min [expr {-$::env(FLOW_PORT_HOLD_MARGIN)}]
}

# Reset
set_input_delay {*}$outside -min $in_min [get_ports rst_n]
set_input_delay {*}$outside -max $other_in [get_ports rst_n]

# Samples
set_input_delay {*}$outside -min $in_min [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$outside -max $sample_in [get_ports {smp_valid smp_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports smp_ready]
set_output_delay {*}$outside -max $any_out [get_ports smp_ready]

# Configuration
set_input_delay {*}$outside -min $in_min [get_ports {cfg_valid cfg_data[*]}]
set_input_delay {*}$outside -max $config_in [get_ports {cfg_valid cfg_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports cfg_ready]
set_output_delay {*}$outside -max $any_out [get_ports cfg_ready]

# Path reports
set_input_delay {*}$outside -min $in_min [get_ports rpt_ready]
set_input_delay {*}$outside -max $report_in [get_ports rpt_ready]
set_output_delay {*}$outside -min 0 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$outside -max $any_out [get_ports {rpt_valid rpt_data[*]}]

# Scan
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -min $in_min [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max $other_in [get_ports {scan_in[*]}]

# Give scan_en the whole cycle in the flow's functional timing. The flow
# leaves it free only so that shift paths get hold repair, and sign-off
# holds it at 0 in mode func, so its functional setup is never judged.
set scan_en_in $other_in
if {$scan_en_free && $mode eq "func"} { set scan_en_in 0 }
set_input_delay {*}$outside -max $scan_en_in [get_ports scan_en]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $any_out [get_ports {scan_out[*]}]
