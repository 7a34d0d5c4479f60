name,figure,value
erodium_bin,bench_cycles,8508
erodium_bin,bench_entries_per_cycle,2
erodium_bin,bench_steps_per_lane_cycle,1
erodium_bin,cell_area_um2,1.05002e+06
erodium_bin,core_area_um2,4.84082e+06
erodium_bin,die_area_um2,4.93947e+06
erodium_bin,excepted_endpoints,874
erodium_bin,exceptions,13
erodium_bin,hold_slack_ns,0.06682
erodium_bin,max_delays_ns,8.695
erodium_bin,period_ns,8.695
erodium_bin,power_mw,42.8348
erodium_bin,setup_slack_ns,0.095945
erodium_bin,synth_cells,49051
erodium_bin,timed_endpoints,31933
erodium_bin,wire_length_um,3.61483e+06
erodium_bin_revb,bench_cycles,8508
erodium_bin_revb,bench_entries_per_cycle,2
erodium_bin_revb,bench_steps_per_lane_cycle,1
erodium_bin_revb,cell_area_um2,1.05338e+06
erodium_bin_revb,core_area_um2,4.64087e+06
erodium_bin_revb,die_area_um2,4.73808e+06
erodium_bin_revb,excepted_endpoints,874
erodium_bin_revb,exceptions,13
erodium_bin_revb,hold_slack_ns,0.034436
erodium_bin_revb,max_delays_ns,8.695
erodium_bin_revb,period_ns,8.695
erodium_bin_revb,power_mw,43.6632
erodium_bin_revb,setup_slack_ns,0.120016
erodium_bin_revb,synth_cells,49051
erodium_bin_revb,timed_endpoints,31931
erodium_bin_revb,wire_length_um,3.70891e+06
