name,figure,value
xfmr_engine,bench_cycles_per_solve,99.16
xfmr_engine,bench_lanes,3
xfmr_engine,cell_area_um2,11725.1
xfmr_engine,core_area_um2,29841.2
xfmr_engine,die_area_um2,31384.6
xfmr_engine,excepted_endpoints,572
xfmr_engine,exceptions,16
xfmr_engine,hold_slack_ns,0.006834
xfmr_engine,lane_cycles_per_solve,297.48
xfmr_engine,max_delays_ns,11
xfmr_engine,period_ns,1.25
xfmr_engine,power_mw,102.688
xfmr_engine,setup_slack_ns,0.055714
xfmr_engine,synth_cells,66021
xfmr_engine,timed_endpoints,62292
xfmr_engine,wire_length_um,535975
