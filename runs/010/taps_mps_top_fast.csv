corner,instance,tap_ps,offset_ps,register_min_ps,register_mean_ps,register_max_ps
fast,u_part0,141.9,11.1,294.5,311.3,330.3
fast,u_part1,130.8,0.0,283.4,300.2,319.2
fast,u_part2,133.0,2.2,285.6,302.4,321.4
fast,u_part3,141.6,10.8,294.2,311.0,330.0
