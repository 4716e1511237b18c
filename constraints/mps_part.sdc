# mps_part constraints

# Mode and options
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "mps_part.sdc: unknown mode $mode" }
set scan_en_free [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)}]
set scan_en_timed 0
if {[info exists ::env(SCAN_EN_TIMED)]} { set scan_en_timed $::env(SCAN_EN_TIMED) }
if {[info exists ::SCAN_EN_TIMED]} { set scan_en_timed $::SCAN_EN_TIMED }
if {$scan_en_timed eq ""} { set scan_en_timed 0 }
if {$scan_en_timed ni {0 1}} { error "mps_part.sdc: SCAN_EN_TIMED is $scan_en_timed, not 0 or 1" }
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

# Derate the banks by 10% because their Liberty is a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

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
# Release 2.0 sets PART_OUTPUT_LOAD to 45 fF, which covers the wire of every
# hop and of the top's readers in its floorplan: run 020's top put up to
# 35.8 fF of wire on a copy's output (scan_out of u_part1), and an output
# timed into 5 fF missed its budget there by 34.3 ps. Release 1.x keeps its
# frozen 5 fF.
set out_load 5
if {[info exists ::env(PART_OUTPUT_LOAD)] && $::env(PART_OUTPUT_LOAD) ne ""} { set out_load $::env(PART_OUTPUT_LOAD) }
if {[info exists ::PART_OUTPUT_LOAD] && $::PART_OUTPUT_LOAD ne ""} { set out_load $::PART_OUTPUT_LOAD }
if {$out_load ni {5 45}} { error "mps_part.sdc: PART_OUTPUT_LOAD is $out_load, not 5 or 45" }
set inputs [all_inputs]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load $out_load $outputs

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Output hold budget
# Release 2.0 sets PART_OUTPUT_MIN to -10, so that an output holds until
# 18 ps after the sending copy's mean clock, which the next copy's -35 ps
# input minimum covers across 46 ps of clock difference. Release 1.x keeps
# its frozen +10.
set out_min 10
if {[info exists ::env(PART_OUTPUT_MIN)] && $::env(PART_OUTPUT_MIN) ne ""} { set out_min $::env(PART_OUTPUT_MIN) }
if {[info exists ::PART_OUTPUT_MIN] && $::PART_OUTPUT_MIN ne ""} { set out_min $::PART_OUTPUT_MIN }
if {$out_min ni {10 -10}} { error "mps_part.sdc: PART_OUTPUT_MIN is $out_min, not 10 or -10" }

# Reset
set_input_delay {*}$outside -min -35 [get_ports rst_n]
set_input_delay {*}$outside -max 400 [get_ports rst_n]

# Delay line
set_input_delay {*}$outside -min -35 [get_ports {dl_in_sample[*] dl_in_tag[*]}]
set_input_delay {*}$outside -max 400 [get_ports {dl_in_sample[*] dl_in_tag[*]}]
set_output_delay {*}$outside -min $out_min [get_ports {dl_out_sample[*] dl_out_tag[*]}]
set_output_delay {*}$outside -max 700 [get_ports {dl_out_sample[*] dl_out_tag[*]}]

# Code
set_input_delay {*}$outside -min -35 [get_ports {cg_code[*] cg_job}]
set_input_delay {*}$outside -max 300 [get_ports {cg_code[*] cg_job}]

# Candidates
set_input_delay {*}$outside -min -35 [get_ports {cl_cmd[*]}]
set_input_delay {*}$outside -max 300 [get_ports {cl_cmd[*]}]
set_output_delay {*}$outside -min $out_min [get_ports {cl_valid cl_data[*] cl_done}]
set_output_delay {*}$outside -max 600 [get_ports {cl_valid cl_data[*] cl_done}]

# Scan
# FLOW_SCAN_HOLD_MARGIN (release 2.0's flow) pushes hold repair further on
# the paths from scan_en and scan_in, whose setup has nanoseconds to spare in
# mode shift and is not judged in mode func. Run 017's sign-off read two of
# them 13 ps below the flow's own extraction, and missed hold by 4 ps. Sign-off
# and the ECO stage leave it unset.
set scan_min -35
if {[info exists ::env(FLOW_SCAN_HOLD_MARGIN)] && $::env(FLOW_SCAN_HOLD_MARGIN) ne ""} {
  set scan_min [expr {-35 - $::env(FLOW_SCAN_HOLD_MARGIN)}]
}
set_input_delay {*}$outside -min $scan_min [get_ports scan_en]
set_input_delay {*}$outside -max [dict get {func 300 shift 4500} $mode] [get_ports scan_en]
set_input_delay {*}$outside -min $scan_min [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max [dict get {func 400 shift 4500} $mode] [get_ports {scan_in[*]}]
set_output_delay {*}$outside -min $out_min [get_ports {scan_out[*]}]
# Leave the next copy's scan_in its 4,500 ps in mode shift, after a hop of
# up to 122 ps and 46 ps of clock difference
set_output_delay {*}$outside -max [dict get {func 700 shift 5700} $mode] [get_ports {scan_out[*]}]

# Time scan_in for hold only in mode func
if {$mode eq "func"} {
  # scan_in is read only in mode shift. In mode func scan_en is 0, which
  # deselects the SI pin of every scan flop, so no setup path from scan_in
  # is true. The scan trace of scripts/scan_sim_tb.py proves it on each
  # final netlist: the fan-out of every scan_in ends at SI pins (or
  # scan_out) through combinational cells only, and every scan flop takes
  # SE from scan_en through buffers only.
  set_false_path -setup -from [get_ports {scan_in[*]}]
}
