name,figure,value
tellurite_det,bench_latency_cycles,840
tellurite_det,bench_symbols_per_cycle,1
tellurite_det,cell_area_um2,6582.81
tellurite_det,core_area_um2,14864.6
tellurite_det,die_area_um2,15968
tellurite_det,excepted_endpoints,354
tellurite_det,exceptions,27
tellurite_det,hold_slack_ns,0.009824
tellurite_det,max_delays_ns,13.4
tellurite_det,period_ns,0.9
tellurite_det,power_mw,57.9018
tellurite_det,setup_slack_ns,0.075635
tellurite_det,synth_cells,37958
tellurite_det,timed_endpoints,30052
tellurite_det,wire_length_um,216212
tellurite_det_1250,bench_latency_cycles,840
tellurite_det_1250,bench_symbols_per_cycle,1
tellurite_det_1250,cell_area_um2,6891.09
tellurite_det_1250,core_area_um2,14864.6
tellurite_det_1250,die_area_um2,15968
tellurite_det_1250,excepted_endpoints,354
tellurite_det_1250,exceptions,27
tellurite_det_1250,hold_slack_ns,0.009312
tellurite_det_1250,max_delays_ns,13.3
tellurite_det_1250,period_ns,0.8
tellurite_det_1250,power_mw,66.2712
tellurite_det_1250,setup_slack_ns,0.059081
tellurite_det_1250,synth_cells,39030
tellurite_det_1250,timed_endpoints,30256
tellurite_det_1250,wire_length_um,222492
tellurite_det_1250lp,bench_latency_cycles,840
tellurite_det_1250lp,bench_symbols_per_cycle,1
tellurite_det_1250lp,cell_area_um2,6824.33
tellurite_det_1250lp,core_area_um2,14864.6
tellurite_det_1250lp,die_area_um2,15968
tellurite_det_1250lp,excepted_endpoints,354
tellurite_det_1250lp,exceptions,27
tellurite_det_1250lp,hold_slack_ns,0.009057
tellurite_det_1250lp,max_delays_ns,13.3
tellurite_det_1250lp,period_ns,0.8
tellurite_det_1250lp,power_mw,44.8099
tellurite_det_1250lp,setup_slack_ns,0.071741
tellurite_det_1250lp,synth_cells,39531
tellurite_det_1250lp,timed_endpoints,29316
tellurite_det_1250lp,wire_length_um,217213
tellurite_det_eco11,bench_latency_cycles,840
tellurite_det_eco11,bench_symbols_per_cycle,1
tellurite_det_eco11,cell_area_um2,6654.02
tellurite_det_eco11,core_area_um2,14864.6
tellurite_det_eco11,die_area_um2,15968
tellurite_det_eco11,excepted_endpoints,354
tellurite_det_eco11,exceptions,27
tellurite_det_eco11,hold_slack_ns,0.009867
tellurite_det_eco11,max_delays_ns,13.4
tellurite_det_eco11,period_ns,0.9
tellurite_det_eco11,power_mw,57.994
tellurite_det_eco11,setup_slack_ns,0.075646
tellurite_det_eco11,synth_cells,38340
tellurite_det_eco11,timed_endpoints,30256
tellurite_det_eco11,wire_length_um,220101
tellurite_det_metal15,bench_latency_cycles,840
tellurite_det_metal15,bench_symbols_per_cycle,1
tellurite_det_metal15,cell_area_um2,6849.07
tellurite_det_metal15,core_area_um2,14864.6
tellurite_det_metal15,die_area_um2,15968
tellurite_det_metal15,excepted_endpoints,354
tellurite_det_metal15,exceptions,27
tellurite_det_metal15,hold_slack_ns,0.010035
tellurite_det_metal15,max_delays_ns,13.3
tellurite_det_metal15,period_ns,0.8
tellurite_det_metal15,power_mw,44.5386
tellurite_det_metal15,setup_slack_ns,0.076343
tellurite_det_metal15,synth_cells,39531
tellurite_det_metal15,timed_endpoints,29284
tellurite_det_metal15,wire_length_um,217633
tellurite_det_spare14,bench_latency_cycles,840
tellurite_det_spare14,bench_symbols_per_cycle,1
tellurite_det_spare14,cell_area_um2,6849.07
tellurite_det_spare14,core_area_um2,14864.6
tellurite_det_spare14,die_area_um2,15968
tellurite_det_spare14,excepted_endpoints,354
tellurite_det_spare14,exceptions,27
tellurite_det_spare14,hold_slack_ns,0.010035
tellurite_det_spare14,max_delays_ns,13.3
tellurite_det_spare14,period_ns,0.8
tellurite_det_spare14,power_mw,44.5524
tellurite_det_spare14,setup_slack_ns,0.076894
tellurite_det_spare14,synth_cells,39531
tellurite_det_spare14,timed_endpoints,29316
tellurite_det_spare14,wire_length_um,217421
tellurite_det_wide16,bench_latency_cycles,840
tellurite_det_wide16,bench_symbols_per_cycle,1
tellurite_det_wide16,cell_area_um2,6996.81
tellurite_det_wide16,core_area_um2,13828.8
tellurite_det_wide16,die_area_um2,14929.9
tellurite_det_wide16,excepted_endpoints,354
tellurite_det_wide16,exceptions,27
tellurite_det_wide16,hold_slack_ns,0.009163
tellurite_det_wide16,max_delays_ns,13.3
tellurite_det_wide16,period_ns,0.8
tellurite_det_wide16,power_mw,45.6272
tellurite_det_wide16,setup_slack_ns,0.055663
tellurite_det_wide16,synth_cells,39531
tellurite_det_wide16,timed_endpoints,29284
tellurite_det_wide16,wire_length_um,230135
