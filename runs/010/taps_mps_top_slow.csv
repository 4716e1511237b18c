corner,instance,tap_ps,offset_ps,register_min_ps,register_mean_ps,register_max_ps
slow,u_part0,212.8,11.6,468.3,498.9,519.2
slow,u_part1,201.2,0.0,456.7,487.3,507.6
slow,u_part2,203.5,2.3,459.0,489.6,509.9
slow,u_part3,212.4,11.3,467.9,498.5,518.8
