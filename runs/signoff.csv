name,figure,value
vfb_subaperture,bench_lanes,1
vfb_subaperture,bench_pixel_cycles,8
vfb_subaperture,cell_area_um2,459192
vfb_subaperture,core_area_um2,1.79234e+06
vfb_subaperture,die_area_um2,1.8504e+06
vfb_subaperture,excepted_endpoints,3930
vfb_subaperture,exceptions,16
vfb_subaperture,hold_slack_ns,0.033004
vfb_subaperture,max_delays_ns,9.71
vfb_subaperture,period_ns,9.71
vfb_subaperture,power_mw,13.239
vfb_subaperture,setup_slack_ns,0.64474
vfb_subaperture,synth_cells,29540
vfb_subaperture,timed_endpoints,21364
vfb_subaperture,wire_length_um,1.32242e+06
vfb_top,bench_lanes,1
vfb_top,bench_pixel_cycles,8
vfb_top,cell_area_um2,932513
vfb_top,core_area_um2,1.95828e+07
vfb_top,die_area_um2,1.97882e+07
vfb_top,excepted_endpoints,2872
vfb_top,exceptions,44
vfb_top,hold_slack_ns,0.051399
vfb_top,max_delays_ns,79.71
vfb_top,period_ns,9.71
vfb_top,pixel_lane_cycles,8
vfb_top,power_mw,71.2463
vfb_top,setup_slack_ns,0.054801
vfb_top,synth_cells,33933
vfb_top,timed_endpoints,41671
vfb_top,wire_length_um,5.64637e+06
