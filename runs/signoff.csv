name,figure,value
rcc_plane,bench_cycles,9795
rcc_plane,bench_head_latency_cycles,15
rcc_plane,bench_posted_per_cycle,1
rcc_plane,cell_area_um2,2284.74
rcc_plane,core_area_um2,3909.31
rcc_plane,die_area_um2,4090.8
rcc_plane,excepted_endpoints,5816
rcc_plane,exceptions,20
rcc_plane,hold_slack_ns,0.009985
rcc_plane,max_delays_ns,2.39111
rcc_plane,period_ns,1.11111
rcc_plane,power_mw,1.58252
rcc_plane,setup_slack_ns,0.054248
rcc_plane,synth_cells,10777
rcc_plane,timed_endpoints,15056
rcc_plane,wire_length_um,70147.4
rcc_top,bench_cycles,9795
rcc_top,bench_head_latency_cycles,15
rcc_top,bench_posted_per_cycle,1
rcc_top,cell_area_um2,11155.5
rcc_top,core_area_um2,46774.5
rcc_top,die_area_um2,47549.9
rcc_top,excepted_endpoints,20
rcc_top,exceptions,12
rcc_top,hold_slack_ns,0.008969
rcc_top,max_delays_ns,2.39111
rcc_top,period_ns,1.11111
rcc_top,power_mw,145.922
rcc_top,setup_slack_ns,0.039195
rcc_top,synth_cells,47985
rcc_top,timed_endpoints,58762
rcc_top,wire_length_um,618491
