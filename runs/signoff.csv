name,figure,value
implied_pricer,bench_drop_flag_fabric_cycles,7.65
implied_pricer,bench_level_interval_cycles,3
implied_pricer,bench_top_latency_cycles,22
implied_pricer,bench_update_interval_cycles,16
implied_pricer,cell_area_um2,14374
implied_pricer,core_area_um2,43640.2
implied_pricer,die_area_um2,45500.8
implied_pricer,excepted_endpoints,116
implied_pricer,exceptions,15
implied_pricer,hold_slack_ns,0.010365
implied_pricer,max_delays_ns,1
implied_pricer,period_ns,1
implied_pricer,power_mw,70.1696
implied_pricer,setup_slack_ns,0.089286
implied_pricer,standard_cell_area_um2,14374
implied_pricer,standard_cell_power_mw,11.9193
implied_pricer,synth_cells,83445
implied_pricer,timed_endpoints,67346
implied_pricer,wire_length_um,644202
implied_pricer-2.1,bench_drop_flag_fabric_cycles,7.95
implied_pricer-2.1,bench_level_interval_cycles,3
implied_pricer-2.1,bench_top_latency_cycles,22
implied_pricer-2.1,bench_update_interval_cycles,16
implied_pricer-2.1,cell_area_um2,14761.1
implied_pricer-2.1,core_area_um2,43640.2
implied_pricer-2.1,die_area_um2,45500.8
implied_pricer-2.1,excepted_endpoints,116
implied_pricer-2.1,exceptions,15
implied_pricer-2.1,hold_slack_ns,0.011296
implied_pricer-2.1,max_delays_ns,1.2412
implied_pricer-2.1,period_ns,1.2412
implied_pricer-2.1,power_mw,65.1915
implied_pricer-2.1,setup_slack_ns,0.107505
implied_pricer-2.1,synth_cells,84949
implied_pricer-2.1,timed_endpoints,67624
implied_pricer-2.1,wire_length_um,661107
implied_pricer-eco,bench_drop_flag_fabric_cycles,7.95
implied_pricer-eco,bench_level_interval_cycles,3
implied_pricer-eco,bench_top_latency_cycles,22
implied_pricer-eco,bench_update_interval_cycles,16
implied_pricer-eco,cell_area_um2,14753.8
implied_pricer-eco,core_area_um2,43640.2
implied_pricer-eco,die_area_um2,45500.8
implied_pricer-eco,excepted_endpoints,116
implied_pricer-eco,exceptions,15
implied_pricer-eco,hold_slack_ns,0.009718
implied_pricer-eco,max_delays_ns,1.2412
implied_pricer-eco,period_ns,1.2412
implied_pricer-eco,power_mw,65.1059
implied_pricer-eco,setup_slack_ns,0.093319
implied_pricer-eco,synth_cells,85182
implied_pricer-eco,timed_endpoints,67490
implied_pricer-eco,wire_length_um,686709
implied_pricer_rect,bench_drop_flag_fabric_cycles,7.65
implied_pricer_rect,bench_level_interval_cycles,3
implied_pricer_rect,bench_top_latency_cycles,22
implied_pricer_rect,bench_update_interval_cycles,16
implied_pricer_rect,cell_area_um2,14433.1
implied_pricer_rect,core_area_um2,32360.6
implied_pricer_rect,die_area_um2,33965.6
implied_pricer_rect,excepted_endpoints,116
implied_pricer_rect,exceptions,15
implied_pricer_rect,hold_slack_ns,0.011844
implied_pricer_rect,max_delays_ns,1
implied_pricer_rect,period_ns,1
implied_pricer_rect,power_mw,70.2397
implied_pricer_rect,setup_slack_ns,0.080212
implied_pricer_rect,standard_cell_area_um2,14433.1
implied_pricer_rect,standard_cell_power_mw,11.9876
implied_pricer_rect,synth_cells,83484
implied_pricer_rect,timed_endpoints,67372
implied_pricer_rect,wire_length_um,643062
