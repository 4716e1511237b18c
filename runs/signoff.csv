name,figure,value
mps_part,bench_cycles,2125
mps_part,bench_hypotheses_per_cycle,128
mps_part,cell_area_um2,9106.76
mps_part,core_area_um2,17857.8
mps_part,die_area_um2,18472.4
mps_part,excepted_endpoints,0
mps_part,exceptions,1
mps_part,hold_slack_ns,0.00816
mps_part,period_ns,0.941
mps_part,power_mw,47.9602
mps_part,setup_slack_ns,0.006076
mps_part,synth_cells,67432
mps_part,timed_endpoints,28864
mps_part,wire_length_um,394124
