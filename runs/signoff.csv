name,figure,value
rcc_plane,bench_cycles,9828
rcc_plane,bench_head_latency_cycles,17
rcc_plane,bench_posted_per_cycle,1
rcc_plane,cell_area_um2,2287.38
rcc_plane,core_area_um2,3909.31
rcc_plane,die_area_um2,4090.8
rcc_plane,excepted_endpoints,5816
rcc_plane,exceptions,19
rcc_plane,hold_slack_ns,0.003994
rcc_plane,max_delays_ns,2.39111
rcc_plane,period_ns,1.11111
rcc_plane,power_mw,1.51961
rcc_plane,setup_slack_ns,0.076417
rcc_plane,synth_cells,10777
rcc_plane,timed_endpoints,18722
rcc_plane,wire_length_um,71015.7
rcc_top,bench_cycles,9828
rcc_top,bench_head_latency_cycles,17
rcc_top,bench_posted_per_cycle,1
rcc_top,cell_area_um2,12806.2
rcc_top,core_area_um2,46774.5
rcc_top,die_area_um2,47549.9
rcc_top,excepted_endpoints,34
rcc_top,exceptions,12
rcc_top,hold_slack_ns,0.005292
rcc_top,max_delays_ns,2.39111
rcc_top,multicycles,3
rcc_top,period_ns,1.11111
rcc_top,power_mw,49.6462
rcc_top,setup_slack_ns,0.051107
rcc_top,synth_cells,55027
rcc_top,timed_endpoints,89805
rcc_top,wire_length_um,662361
