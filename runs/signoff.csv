name,figure,value
gc_lane,bench_burst_re_per_cycle,2.26
gc_lane,bench_release_cycles,6
gc_lane,cell_area_um2,12332.5
gc_lane,core_area_um2,14360.7
gc_lane,die_area_um2,15084.8
gc_lane,excepted_endpoints,388
gc_lane,exceptions,9
gc_lane,hold_slack_ns,0.004198
gc_lane,max_delays_ns,0.5
gc_lane,period_ns,0.678
gc_lane,power_mw,25.991
gc_lane,setup_slack_ns,0.014916
gc_lane,synth_cells,53643
gc_lane,timed_endpoints,75554
gc_lane,wire_length_um,420704
gc_top,bench_burst_re_per_cycle,2.26
gc_top,bench_release_cycles,6
gc_top,cell_area_um2,21288.1
gc_top,core_area_um2,191140
gc_top,die_area_um2,193943
gc_top,excepted_endpoints,426
gc_top,exceptions,10
gc_top,hold_slack_ns,0.009152
gc_top,max_delays_ns,0.5
gc_top,period_ns,0.678
gc_top,power_mw,273.557
gc_top,setup_slack_ns,0.008341
gc_top,synth_cells,76500
gc_top,timed_endpoints,109734
gc_top,wire_length_um,1.54543e+06
