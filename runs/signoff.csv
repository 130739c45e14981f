name,figure,value
esc,bench_drain_vectors_per_cycle,1
esc,bench_dropped_words,0
esc,bench_slot_latency_cycles,17
esc,cell_area_um2,6462.99
esc,core_area_um2,33472.5
esc,die_area_um2,34283.8
esc,excepted_endpoints,1425
esc,exceptions,23
esc,hold_slack_ns,0.000962
esc,max_delays_ns,10.9412
esc,period_ns,0.941176
esc,power_mw,45.0468
esc,setup_slack_ns,0.080651
esc,synth_cells,28284
esc,timed_endpoints,49483
esc,wire_length_um,394888
esc_1250,bench_drain_vectors_per_cycle,1
esc_1250,bench_dropped_words,0
esc_1250,bench_slot_latency_cycles,17
esc_1250,cell_area_um2,6462.99
esc_1250,core_area_um2,33472.5
esc_1250,die_area_um2,34283.8
esc_1250,excepted_endpoints,1425
esc_1250,exceptions,23
esc_1250,hold_slack_ns,0.000962
esc_1250,max_delays_ns,11.7412
esc_1250,period_ns,0.8
esc_1250,power_mw,51.9188
esc_1250,setup_slack_ns,0.022241
esc_1250,synth_cells,28284
esc_1250,timed_endpoints,49483
esc_1250,wire_length_um,394888
esc_eco,bench_drain_vectors_per_cycle,1
esc_eco,bench_dropped_words,0
esc_eco,bench_slot_latency_cycles,17
esc_eco,cell_area_um2,6378.15
esc_eco,core_area_um2,33472.5
esc_eco,die_area_um2,34283.8
esc_eco,excepted_endpoints,1355
esc_eco,exceptions,21
esc_eco,hold_slack_ns,0.0021
esc_eco,max_delays_ns,10.9412
esc_eco,period_ns,0.941176
esc_eco,power_mw,44.7882
esc_eco,setup_slack_ns,0.08087
esc_eco,synth_cells,27980
esc_eco,timed_endpoints,49355
esc_eco,wire_length_um,384223
esc_eco_1250,bench_drain_vectors_per_cycle,1
esc_eco_1250,bench_dropped_words,0
esc_eco_1250,bench_slot_latency_cycles,17
esc_eco_1250,cell_area_um2,6378.15
esc_eco_1250,core_area_um2,33472.5
esc_eco_1250,die_area_um2,34283.8
esc_eco_1250,excepted_endpoints,1355
esc_eco_1250,exceptions,21
esc_eco_1250,hold_slack_ns,0.0021
esc_eco_1250,max_delays_ns,11.7412
esc_eco_1250,period_ns,0.8
esc_eco_1250,power_mw,51.6614
esc_eco_1250,setup_slack_ns,0.011102
esc_eco_1250,synth_cells,27980
esc_eco_1250,timed_endpoints,49355
esc_eco_1250,wire_length_um,384223
esc_wide,bench_drain_vectors_per_cycle,1
esc_wide,bench_dropped_words,0
esc_wide,bench_slot_latency_cycles,17
esc_wide,cell_area_um2,6474.73
esc_wide,core_area_um2,33460.4
esc_wide,die_area_um2,34271.6
esc_wide,excepted_endpoints,1425
esc_wide,exceptions,23
esc_wide,hold_slack_ns,0.002105
esc_wide,max_delays_ns,10.9412
esc_wide,period_ns,0.941176
esc_wide,power_mw,44.6386
esc_wide,setup_slack_ns,0.086053
esc_wide,synth_cells,28284
esc_wide,timed_endpoints,49579
esc_wide,wire_length_um,424988
esc_wide_1250,bench_drain_vectors_per_cycle,1
esc_wide_1250,bench_dropped_words,0
esc_wide_1250,bench_slot_latency_cycles,17
esc_wide_1250,cell_area_um2,6474.73
esc_wide_1250,core_area_um2,33460.4
esc_wide_1250,die_area_um2,34271.6
esc_wide_1250,excepted_endpoints,1425
esc_wide_1250,exceptions,23
esc_wide_1250,hold_slack_ns,0.002105
esc_wide_1250,max_delays_ns,11.7412
esc_wide_1250,period_ns,0.8
esc_wide_1250,power_mw,51.435
esc_wide_1250,setup_slack_ns,0.010473
esc_wide_1250,synth_cells,28284
esc_wide_1250,timed_endpoints,49579
esc_wide_1250,wire_length_um,424988
