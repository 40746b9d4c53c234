name,figure,value
fred,bench_cycles,35524
fred,bench_idle_latency_cycles,7
fred,bench_quads_per_cycle,3.861
fred,bench_random_quads_per_cycle,1.976
fred,bench_shared_slot_quads_per_cycle,1.057
fred,bench_window_end_ns,27532.6
fred,bench_window_start_ns,3361.1
fred,cell_area_um2,10677
fred,core_area_um2,29960
fred,die_area_um2,31515.5
fred,excepted_endpoints,202
fred,exceptions,11
fred,hold_slack_ns,0.012204
fred,max_delays_ns,0.889
fred,period_ns,0.889
fred,power_mw,53.8116
fred,setup_slack_ns,0.037222
fred,synth_cells,57045
fred,timed_endpoints,76059
fred,wire_length_um,579531
fred_eco,bench_cycles,35524
fred_eco,bench_idle_latency_cycles,7
fred_eco,bench_quads_per_cycle,3.861
fred_eco,bench_random_quads_per_cycle,1.976
fred_eco,bench_shared_slot_quads_per_cycle,1.057
fred_eco,bench_throttled_quads_per_cycle,1.998
fred_eco,bench_window_end_ns,27532.6
fred_eco,bench_window_start_ns,3361.1
fred_eco,cell_area_um2,10736.4
fred_eco,core_area_um2,29960
fred_eco,die_area_um2,31515.5
fred_eco,excepted_endpoints,202
fred_eco,exceptions,11
fred_eco,hold_slack_ns,0.009935
fred_eco,max_delays_ns,0.889
fred_eco,period_ns,0.889
fred_eco,power_mw,54.051
fred_eco,setup_slack_ns,0.037222
fred_eco,synth_cells,57339
fred_eco,timed_endpoints,76339
fred_eco,wire_length_um,585360
fred_fast,bench_cycles,35592
fred_fast,bench_idle_latency_cycles,7
fred_fast,bench_quads_per_cycle,3.861
fred_fast,bench_random_quads_per_cycle,1.944
fred_fast,bench_shared_slot_quads_per_cycle,1.057
fred_fast,bench_window_end_ns,24753.2
fred_fast,bench_window_start_ns,3026
fred_fast,cell_area_um2,10672.5
fred_fast,core_area_um2,29960
fred_fast,die_area_um2,31515.5
fred_fast,excepted_endpoints,202
fred_fast,exceptions,11
fred_fast,hold_slack_ns,0.012179
fred_fast,max_delays_ns,0.8
fred_fast,period_ns,0.8
fred_fast,power_mw,59.3429
fred_fast,setup_slack_ns,0.006011
fred_fast,synth_cells,56198
fred_fast,timed_endpoints,76059
fred_fast,wire_length_um,579225
fred_metal,bench_cycles,35524
fred_metal,bench_idle_latency_cycles,7
fred_metal,bench_quads_per_cycle,3.861
fred_metal,bench_random_quads_per_cycle,1.976
fred_metal,bench_shared_slot_quads_per_cycle,1.057
fred_metal,bench_throttled_quads_per_cycle,1.998
fred_metal,bench_window_end_ns,27532.6
fred_metal,bench_window_start_ns,3361.1
fred_metal,cell_area_um2,10736.4
fred_metal,core_area_um2,29960
fred_metal,die_area_um2,31515.5
fred_metal,excepted_endpoints,202
fred_metal,exceptions,11
fred_metal,hold_slack_ns,0.009934
fred_metal,max_delays_ns,0.889
fred_metal,period_ns,0.889
fred_metal,power_mw,54.0516
fred_metal,setup_slack_ns,0.037222
fred_metal,synth_cells,56963
fred_metal,timed_endpoints,76340
fred_metal,wire_length_um,585677
fred_rf64,bench_cycles,35524
fred_rf64,bench_idle_latency_cycles,7
fred_rf64,bench_quads_per_cycle,3.861
fred_rf64,bench_random_quads_per_cycle,1.976
fred_rf64,bench_shared_slot_quads_per_cycle,1.057
fred_rf64,bench_window_end_ns,27532.6
fred_rf64,bench_window_start_ns,3361.1
fred_rf64,cell_area_um2,11121.4
fred_rf64,core_area_um2,35798.7
fred_rf64,die_area_um2,37497.4
fred_rf64,excepted_endpoints,202
fred_rf64,exceptions,11
fred_rf64,hold_slack_ns,0.012156
fred_rf64,max_delays_ns,0.889
fred_rf64,period_ns,0.889
fred_rf64,power_mw,82.0319
fred_rf64,setup_slack_ns,0.048492
fred_rf64,synth_cells,58837
fred_rf64,timed_endpoints,78683
fred_rf64,wire_length_um,684173
fred_tall,bench_cycles,35524
fred_tall,bench_idle_latency_cycles,7
fred_tall,bench_quads_per_cycle,3.861
fred_tall,bench_random_quads_per_cycle,1.976
fred_tall,bench_shared_slot_quads_per_cycle,1.057
fred_tall,bench_window_end_ns,27532.6
fred_tall,bench_window_start_ns,3361.1
fred_tall,cell_area_um2,10668.8
fred_tall,core_area_um2,29937.8
fred_tall,die_area_um2,31492.7
fred_tall,excepted_endpoints,202
fred_tall,exceptions,11
fred_tall,hold_slack_ns,0.012316
fred_tall,max_delays_ns,0.889
fred_tall,period_ns,0.889
fred_tall,power_mw,53.6114
fred_tall,setup_slack_ns,0.068643
fred_tall,synth_cells,57045
fred_tall,timed_endpoints,76035
fred_tall,wire_length_um,601135
