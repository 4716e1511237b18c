corner,instance,tap_ps,offset_ps,register_min_ps,register_mean_ps,register_max_ps
fast,u_part0,141.8,3.2,304.7,315.8,333.7
fast,u_part1,138.5,0.0,301.4,312.5,330.4
fast,u_part2,139.1,0.6,302.0,313.1,331.0
fast,u_part3,147.2,8.6,310.1,321.2,339.1
