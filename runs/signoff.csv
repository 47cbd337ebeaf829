name,figure,value
ifg,bench_latency_cycles,296
ifg,bench_pixel_interval_cycles,288
ifg,cell_area_um2,7216.9
ifg,core_area_um2,33195.5
ifg,die_area_um2,35214
ifg,excepted_endpoints,20
ifg,exceptions,8
ifg,hold_slack_ns,0.006028
ifg,max_delays_ns,3.441
ifg,multicycles,3
ifg,period_ns,0.941
ifg,power_mw,38.1263
ifg,setup_slack_ns,0.155757
ifg,synth_cells,41975
ifg,timed_endpoints,39262
ifg,wire_length_um,397399
ifg_1250mhz,bench_latency_cycles,296
ifg_1250mhz,bench_pixel_interval_cycles,288
ifg_1250mhz,cell_area_um2,7216.9
ifg_1250mhz,core_area_um2,33195.5
ifg_1250mhz,die_area_um2,35214
ifg_1250mhz,excepted_endpoints,20
ifg_1250mhz,exceptions,8
ifg_1250mhz,hold_slack_ns,0.006028
ifg_1250mhz,max_delays_ns,3.3
ifg_1250mhz,multicycles,3
ifg_1250mhz,period_ns,0.8
ifg_1250mhz,power_mw,44.6833
ifg_1250mhz,setup_slack_ns,0.014757
ifg_1250mhz,synth_cells,41975
ifg_1250mhz,timed_endpoints,39262
ifg_1250mhz,wire_length_um,397399
ifg_eco,bench_latency_cycles,296
ifg_eco,bench_pixel_interval_cycles,288
ifg_eco,cell_area_um2,7048.85
ifg_eco,core_area_um2,33195.5
ifg_eco,die_area_um2,35214
ifg_eco,excepted_endpoints,20
ifg_eco,exceptions,8
ifg_eco,hold_slack_ns,0.001853
ifg_eco,max_delays_ns,3.441
ifg_eco,multicycles,3
ifg_eco,period_ns,0.941
ifg_eco,power_mw,49.526
ifg_eco,setup_slack_ns,0.009576
ifg_eco,synth_cells,43407
ifg_eco,timed_endpoints,38241
ifg_eco,wire_length_um,389265
