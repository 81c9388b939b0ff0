name,figure,value
snowfinch_mce,bench_bins_per_cycle,2
snowfinch_mce,bench_latency_cycles,390
snowfinch_mce,bench_weight_live_cycles,310
snowfinch_mce,cell_area_um2,17906.9
snowfinch_mce,core_area_um2,37036.7
snowfinch_mce,die_area_um2,37896.3
snowfinch_mce,excepted_endpoints,5270
snowfinch_mce,exceptions,19
snowfinch_mce,hold_slack_ns,0.005115
snowfinch_mce,max_delays_ns,14.941
snowfinch_mce,period_ns,0.941
snowfinch_mce,power_mw,97.4188
snowfinch_mce,setup_slack_ns,0.026578
snowfinch_mce,synth_cells,126175
snowfinch_mce,timed_endpoints,63368
snowfinch_mce,wire_length_um,712087
