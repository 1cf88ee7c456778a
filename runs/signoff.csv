name,figure,value
gc_lane,bench_burst_re_per_cycle,2.26
gc_lane,bench_release_cycles,6
gc_lane,cell_area_um2,12355.5
gc_lane,core_area_um2,14360.7
gc_lane,die_area_um2,15084.8
gc_lane,excepted_endpoints,392
gc_lane,exceptions,10
gc_lane,hold_slack_ns,0.008914
gc_lane,max_delays_ns,0.5
gc_lane,period_ns,0.678
gc_lane,power_mw,25.5857
gc_lane,setup_slack_ns,0.013576
gc_lane,synth_cells,53594
gc_lane,timed_endpoints,75554
gc_lane,wire_length_um,410823
gc_top,bench_burst_re_per_cycle,2.26
gc_top,bench_release_cycles,6
gc_top,cell_area_um2,22750.9
gc_top,core_area_um2,191140
gc_top,die_area_um2,193943
gc_top,excepted_endpoints,426
gc_top,exceptions,10
gc_top,hold_slack_ns,0.01026
gc_top,max_delays_ns,0.5
gc_top,period_ns,0.678
gc_top,power_mw,276.917
gc_top,setup_slack_ns,0.006987
gc_top,synth_cells,88373
gc_top,timed_endpoints,127512
gc_top,wire_length_um,1.74688e+06
