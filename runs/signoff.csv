name,figure,value
xpdr,bench_clocks_per_sample,8
xpdr,bench_full_load_end_ns,1.65201e+07
xpdr,bench_full_load_start_ns,1.65087e+07
xpdr,bench_standby_end_ns,1.65318e+07
xpdr,bench_standby_start_ns,1.65204e+07
xpdr,bench_workload_end_ns,133742
xpdr,cell_area_um2,909648
xpdr,core_area_um2,2.09868e+06
xpdr,die_area_um2,2.12346e+06
xpdr,excepted_endpoints,16118
xpdr,exceptions,8
xpdr,hold_slack_ns,0.049479
xpdr,max_delays_ns,23.5
xpdr,period_ns,7.142
xpdr,power_mw,46.2113
xpdr,setup_slack_ns,0.411388
xpdr,synth_cells,37588
xpdr,timed_endpoints,50621
xpdr,wire_length_um,2.97663e+06
xpdr-eco2,bench_clocks_per_sample,8
xpdr-eco2,bench_full_load_end_ns,1.65201e+07
xpdr-eco2,bench_full_load_start_ns,1.65087e+07
xpdr-eco2,bench_standby_end_ns,1.65318e+07
xpdr-eco2,bench_standby_start_ns,1.65204e+07
xpdr-eco2,bench_workload_end_ns,133742
xpdr-eco2,cell_area_um2,909648
xpdr-eco2,core_area_um2,2.09868e+06
xpdr-eco2,die_area_um2,2.12346e+06
xpdr-eco2,excepted_endpoints,16120
xpdr-eco2,exceptions,8
xpdr-eco2,hold_slack_ns,0.049479
xpdr-eco2,max_delays_ns,23.5
xpdr-eco2,period_ns,7.142
xpdr-eco2,power_mw,46.2119
xpdr-eco2,setup_slack_ns,0.411398
xpdr-eco2,synth_cells,37892
xpdr-eco2,timed_endpoints,50627
xpdr-eco2,wire_length_um,2.97915e+06
xpdr-eco3,bench_clocks_per_sample,8
xpdr-eco3,bench_full_load_end_ns,1.65201e+07
xpdr-eco3,bench_full_load_start_ns,1.65087e+07
xpdr-eco3,bench_standby_end_ns,1.65318e+07
xpdr-eco3,bench_standby_start_ns,1.65204e+07
xpdr-eco3,bench_workload_end_ns,133742
xpdr-eco3,cell_area_um2,918417
xpdr-eco3,core_area_um2,2.09868e+06
xpdr-eco3,die_area_um2,2.12346e+06
xpdr-eco3,excepted_endpoints,16076
xpdr-eco3,exceptions,8
xpdr-eco3,hold_slack_ns,0.049496
xpdr-eco3,max_delays_ns,23.5
xpdr-eco3,period_ns,7.142
xpdr-eco3,power_mw,46.2704
xpdr-eco3,setup_slack_ns,0.242564
xpdr-eco3,synth_cells,37786
xpdr-eco3,timed_endpoints,50538
xpdr-eco3,wire_length_um,3.12911e+06
