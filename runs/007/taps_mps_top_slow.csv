corner,instance,tap_ps,offset_ps,register_min_ps,register_mean_ps,register_max_ps
slow,u_part0,217.2,3.6,492.6,509.3,531.7
slow,u_part1,213.5,0.0,488.9,505.6,528.0
slow,u_part2,214.2,0.6,489.6,506.3,528.7
slow,u_part3,222.6,9.1,498.0,514.7,537.1
