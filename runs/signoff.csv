name,figure,value
snowfinch_mce,bench_bins_per_cycle,2
snowfinch_mce,bench_latency_cycles,390
snowfinch_mce,bench_weight_live_cycles,310
snowfinch_mce,cell_area_um2,18334.4
snowfinch_mce,core_area_um2,37036.7
snowfinch_mce,die_area_um2,37896.3
snowfinch_mce,excepted_endpoints,3970
snowfinch_mce,exceptions,19
snowfinch_mce,hold_slack_ns,0.00522
snowfinch_mce,max_delays_ns,14.941
snowfinch_mce,period_ns,0.941
snowfinch_mce,power_mw,96.0043
snowfinch_mce,setup_slack_ns,0.007571
snowfinch_mce,synth_cells,126879
snowfinch_mce,timed_endpoints,61974
snowfinch_mce,wire_length_um,726059
