name,figure,value
mps_part,bench_cycles,2125
mps_part,bench_hypotheses_per_cycle,128
mps_part,cell_area_um2,9093.44
mps_part,core_area_um2,17857.8
mps_part,die_area_um2,18472.4
mps_part,excepted_endpoints,0
mps_part,exceptions,1
mps_part,hold_slack_ns,0.002151
mps_part,period_ns,0.941
mps_part,power_mw,47.9533
mps_part,setup_slack_ns,0.021944
mps_part,synth_cells,67432
mps_part,timed_endpoints,28864
mps_part,wire_length_um,393624
mps_top,bench_cycles,2125
mps_top,bench_hypotheses_per_cycle,128
mps_top,cell_area_um2,5218.6
mps_top,core_area_um2,114746
mps_top,die_area_um2,117692
mps_top,excepted_endpoints,0
mps_top,exceptions,1
mps_top,hold_slack_ns,0.005424
mps_top,period_ns,0.941
mps_top,power_mw,251.773
mps_top,setup_slack_ns,0.022512
mps_top,synth_cells,32782
mps_top,timed_endpoints,27978
mps_top,wire_length_um,238207
