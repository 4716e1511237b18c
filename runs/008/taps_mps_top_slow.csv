corner,instance,tap_ps,offset_ps,register_min_ps,register_mean_ps,register_max_ps
slow,u_part0,216.1,10.4,489.0,521.0,558.7
slow,u_part1,205.7,0.0,478.6,510.6,548.3
slow,u_part2,206.2,0.5,479.1,511.1,548.8
slow,u_part3,215.4,9.7,488.3,520.3,558.0
