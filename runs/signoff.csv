name,figure,value
mps_part,bench_cycles,2125
mps_part,bench_hypotheses_per_cycle,128
mps_part,cell_area_um2,9156.66
mps_part,core_area_um2,17857.8
mps_part,die_area_um2,18472.4
mps_part,excepted_endpoints,8
mps_part,exceptions,2
mps_part,hold_slack_ns,0.009545
mps_part,period_ns,0.941
mps_part,power_mw,48.1709
mps_part,setup_slack_ns,0.019792
mps_part,synth_cells,67432
mps_part,timed_endpoints,28856
mps_part,wire_length_um,400775
mps_part_compact,bench_cycles,2125
mps_part_compact,bench_hypotheses_per_cycle,128
mps_part_compact,cell_area_um2,9203.23
mps_part_compact,core_area_um2,17793.4
mps_part_compact,die_area_um2,18376.6
mps_part_compact,excepted_endpoints,8
mps_part_compact,exceptions,2
mps_part_compact,hold_slack_ns,0.009606
mps_part_compact,period_ns,0.941
mps_part_compact,power_mw,48.6133
mps_part_compact,setup_slack_ns,0.008697
mps_part_compact,synth_cells,67432
mps_part_compact,timed_endpoints,35981
mps_part_compact,wire_length_um,427875
mps_top,bench_cycles,2125
mps_top,bench_hypotheses_per_cycle,128
mps_top,cell_area_um2,5187.4
mps_top,core_area_um2,114746
mps_top,die_area_um2,117692
mps_top,excepted_endpoints,0
mps_top,exceptions,1
mps_top,hold_slack_ns,0.00856
mps_top,period_ns,0.941
mps_top,power_mw,252.34
mps_top,setup_slack_ns,0.01774
mps_top,synth_cells,32782
mps_top,timed_endpoints,27914
mps_top,wire_length_um,230256
mps_top_compact,bench_cycles,2125
mps_top_compact,bench_hypotheses_per_cycle,128
mps_top_compact,cell_area_um2,5196.36
mps_top_compact,core_area_um2,105299
mps_top_compact,die_area_um2,108126
mps_top_compact,excepted_endpoints,0
mps_top_compact,exceptions,1
mps_top_compact,hold_slack_ns,0.009753
mps_top_compact,period_ns,0.941
mps_top_compact,power_mw,254.151
mps_top_compact,setup_slack_ns,0.021545
mps_top_compact,synth_cells,32857
mps_top_compact,timed_endpoints,34462
mps_top_compact,wire_length_um,223956
mps_top_eco1,bench_cycles,2125
mps_top_eco1,bench_hypotheses_per_cycle,128
mps_top_eco1,cell_area_um2,5187.59
mps_top_eco1,core_area_um2,114746
mps_top_eco1,die_area_um2,117692
mps_top_eco1,excepted_endpoints,0
mps_top_eco1,exceptions,1
mps_top_eco1,hold_slack_ns,0.00855
mps_top_eco1,period_ns,0.941
mps_top_eco1,power_mw,252.35
mps_top_eco1,setup_slack_ns,0.01774
mps_top_eco1,synth_cells,32857
mps_top_eco1,timed_endpoints,27914
mps_top_eco1,wire_length_um,230698
