corner,instance,tap_ps,offset_ps,register_min_ps,register_mean_ps,register_max_ps
fast,u_part0,144.0,9.9,305.0,331.5,363.2
fast,u_part1,134.1,0.0,295.1,321.6,353.3
fast,u_part2,134.5,0.4,295.5,322.0,353.7
fast,u_part3,143.3,9.2,304.3,330.8,362.5
