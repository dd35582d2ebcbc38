name,figure,value
xpdr,bench_clocks_per_sample,8
xpdr,bench_full_load_end_ns,1.65201e+07
xpdr,bench_full_load_start_ns,1.65087e+07
xpdr,bench_standby_end_ns,1.65318e+07
xpdr,bench_standby_start_ns,1.65204e+07
xpdr,bench_workload_end_ns,133742
xpdr,cell_area_um2,917252
xpdr,core_area_um2,2.09868e+06
xpdr,die_area_um2,2.12346e+06
xpdr,excepted_endpoints,16086
xpdr,exceptions,8
xpdr,hold_slack_ns,0.054943
xpdr,max_delays_ns,23.5
xpdr,period_ns,7.142
xpdr,power_mw,49.2712
xpdr,setup_slack_ns,0.285247
xpdr,synth_cells,37790
xpdr,timed_endpoints,50527
xpdr,wire_length_um,2.99813e+06
xpdr-eco1,bench_clocks_per_sample,8
xpdr-eco1,bench_full_load_end_ns,1.65201e+07
xpdr-eco1,bench_full_load_start_ns,1.65087e+07
xpdr-eco1,bench_standby_end_ns,1.65318e+07
xpdr-eco1,bench_standby_start_ns,1.65204e+07
xpdr-eco1,bench_workload_end_ns,133742
xpdr-eco1,cell_area_um2,919792
xpdr-eco1,core_area_um2,2.09868e+06
xpdr-eco1,die_area_um2,2.12346e+06
xpdr-eco1,excepted_endpoints,16118
xpdr-eco1,exceptions,8
xpdr-eco1,hold_slack_ns,0.055924
xpdr-eco1,max_delays_ns,23.5
xpdr-eco1,period_ns,7.142
xpdr-eco1,power_mw,49.2962
xpdr-eco1,setup_slack_ns,0.28654
xpdr-eco1,synth_cells,37588
xpdr-eco1,timed_endpoints,50623
xpdr-eco1,wire_length_um,3.01816e+06
