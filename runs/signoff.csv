name,figure,value
xfmr_engine,bench_cycles_per_solve,99.16
xfmr_engine,bench_lanes,3
xfmr_engine,cell_area_um2,11900.7
xfmr_engine,core_area_um2,29841.2
xfmr_engine,die_area_um2,31384.6
xfmr_engine,excepted_endpoints,484
xfmr_engine,exceptions,15
xfmr_engine,hold_slack_ns,0.009104
xfmr_engine,lane_cycles_per_solve,297.48
xfmr_engine,max_delays_ns,11
xfmr_engine,period_ns,1.25
xfmr_engine,power_mw,102.799
xfmr_engine,setup_slack_ns,0.069652
xfmr_engine,synth_cells,66021
xfmr_engine,timed_endpoints,77185
xfmr_engine,wire_length_um,570458
xfmr_engine-eco,bench_cycles_per_solve,99.16
xfmr_engine-eco,bench_lanes,3
xfmr_engine-eco,cell_area_um2,11955.3
xfmr_engine-eco,core_area_um2,29841.2
xfmr_engine-eco,die_area_um2,31384.6
xfmr_engine-eco,excepted_endpoints,484
xfmr_engine-eco,exceptions,15
xfmr_engine-eco,hold_slack_ns,0.009109
xfmr_engine-eco,lane_cycles_per_solve,297.48
xfmr_engine-eco,max_delays_ns,11
xfmr_engine-eco,nets_rerouted_pct,0.943302
xfmr_engine-eco,period_ns,1.25
xfmr_engine-eco,power_mw,102.886
xfmr_engine-eco,setup_slack_ns,0.069652
xfmr_engine-eco,synth_cells,65180
xfmr_engine-eco,timed_endpoints,77510
xfmr_engine-eco,wire_length_um,576570
xfmr_engine_l4,bench_cycles_per_solve,81.22
xfmr_engine_l4,bench_lanes,4
xfmr_engine_l4,cell_area_um2,13447.5
xfmr_engine_l4,core_area_um2,32677.9
xfmr_engine_l4,die_area_um2,34292.2
xfmr_engine_l4,excepted_endpoints,484
xfmr_engine_l4,exceptions,15
xfmr_engine_l4,hold_slack_ns,0.008282
xfmr_engine_l4,max_delays_ns,11
xfmr_engine_l4,period_ns,1.25
xfmr_engine_l4,power_mw,106.427
xfmr_engine_l4,setup_slack_ns,0.064067
xfmr_engine_l4,synth_cells,75504
xfmr_engine_l4,timed_endpoints,84941
xfmr_engine_l4,wire_length_um,703317
xfmr_engine_l4_900,bench_cycles_per_solve,81.22
xfmr_engine_l4_900,bench_lanes,4
xfmr_engine_l4_900,cell_area_um2,13475.2
xfmr_engine_l4_900,core_area_um2,32677.9
xfmr_engine_l4_900,die_area_um2,34292.2
xfmr_engine_l4_900,excepted_endpoints,578
xfmr_engine_l4_900,exceptions,15
xfmr_engine_l4_900,hold_slack_ns,0.007933
xfmr_engine_l4_900,max_delays_ns,11
xfmr_engine_l4_900,period_ns,1.111
xfmr_engine_l4_900,power_mw,113.775
xfmr_engine_l4_900,setup_slack_ns,0.057146
xfmr_engine_l4_900,synth_cells,75962
xfmr_engine_l4_900,timed_endpoints,84941
xfmr_engine_l4_900,wire_length_um,701763
xfmr_engine_l4_lp,bench_cycles_per_solve,81.22
xfmr_engine_l4_lp,bench_lanes,4
xfmr_engine_l4_lp,cell_area_um2,13514.6
xfmr_engine_l4_lp,core_area_um2,32677.9
xfmr_engine_l4_lp,die_area_um2,34292.2
xfmr_engine_l4_lp,excepted_endpoints,510
xfmr_engine_l4_lp,exceptions,15
xfmr_engine_l4_lp,hold_slack_ns,0.008401
xfmr_engine_l4_lp,max_delays_ns,11
xfmr_engine_l4_lp,period_ns,1.25
xfmr_engine_l4_lp,power_mw,72.6901
xfmr_engine_l4_lp,setup_slack_ns,0.072368
xfmr_engine_l4_lp,synth_cells,75396
xfmr_engine_l4_lp,timed_endpoints,85043
xfmr_engine_l4_lp,wire_length_um,675401
xfmr_engine_l4_sp,bench_cycles_per_solve,81.22
xfmr_engine_l4_sp,bench_lanes,4
xfmr_engine_l4_sp,cell_area_um2,13603.7
xfmr_engine_l4_sp,core_area_um2,32677.9
xfmr_engine_l4_sp,die_area_um2,34292.2
xfmr_engine_l4_sp,excepted_endpoints,484
xfmr_engine_l4_sp,exceptions,15
xfmr_engine_l4_sp,hold_slack_ns,0.007563
xfmr_engine_l4_sp,max_delays_ns,11
xfmr_engine_l4_sp,period_ns,1.25
xfmr_engine_l4_sp,power_mw,72.9668
xfmr_engine_l4_sp,setup_slack_ns,0.050358
xfmr_engine_l4_sp,synth_cells,76372
xfmr_engine_l4_sp,timed_endpoints,85343
xfmr_engine_l4_sp,wire_length_um,682164
xfmr_engine_l4_sp-eco,bench_cycles_per_solve,81.22
xfmr_engine_l4_sp-eco,bench_lanes,4
xfmr_engine_l4_sp-eco,cell_area_um2,13603.7
xfmr_engine_l4_sp-eco,core_area_um2,32677.9
xfmr_engine_l4_sp-eco,die_area_um2,34292.2
xfmr_engine_l4_sp-eco,excepted_endpoints,484
xfmr_engine_l4_sp-eco,exceptions,15
xfmr_engine_l4_sp-eco,hold_slack_ns,0.007563
xfmr_engine_l4_sp-eco,max_delays_ns,11
xfmr_engine_l4_sp-eco,period_ns,1.25
xfmr_engine_l4_sp-eco,power_mw,72.9669
xfmr_engine_l4_sp-eco,setup_slack_ns,0.050358
xfmr_engine_l4_sp-eco,synth_cells,76094
xfmr_engine_l4_sp-eco,timed_endpoints,85345
xfmr_engine_l4_sp-eco,wire_length_um,682412
xfmr_engine_l4_sp-voltage,bench_cycles_per_solve,81.22
xfmr_engine_l4_sp-voltage,bench_lanes,4
xfmr_engine_l4_sp-voltage,cell_area_um2,13524.2
xfmr_engine_l4_sp-voltage,core_area_um2,32677.9
xfmr_engine_l4_sp-voltage,die_area_um2,34292.2
xfmr_engine_l4_sp-voltage,excepted_endpoints,484
xfmr_engine_l4_sp-voltage,exceptions,15
xfmr_engine_l4_sp-voltage,hold_slack_ns,0.003412
xfmr_engine_l4_sp-voltage,max_delays_ns,11
xfmr_engine_l4_sp-voltage,period_ns,1.25
xfmr_engine_l4_sp-voltage,power_mw,72.8313
xfmr_engine_l4_sp-voltage,setup_slack_ns,0.04897
xfmr_engine_l4_sp-voltage,synth_cells,76708
xfmr_engine_l4_sp-voltage,timed_endpoints,85330
xfmr_engine_l4_sp-voltage,wire_length_um,687463
