name,figure,value
esc,bench_drain_vectors_per_cycle,1
esc,bench_dropped_words,0
esc,bench_slot_latency_cycles,17
esc,cell_area_um2,6334.05
esc,core_area_um2,33472.5
esc,die_area_um2,34283.8
esc,excepted_endpoints,1310
esc,exceptions,18
esc,hold_slack_ns,0.009058
esc,max_delays_ns,0.941176
esc,period_ns,0.941176
esc,power_mw,68.433
esc,setup_slack_ns,0.083262
esc,synth_cells,27764
esc,timed_endpoints,49038
esc,wire_length_um,395340
esc_1250,bench_drain_vectors_per_cycle,1
esc_1250,bench_dropped_words,0
esc_1250,bench_slot_latency_cycles,17
esc_1250,cell_area_um2,6334.05
esc_1250,core_area_um2,33472.5
esc_1250,die_area_um2,34283.8
esc_1250,excepted_endpoints,1310
esc_1250,exceptions,18
esc_1250,hold_slack_ns,0.009058
esc_1250,max_delays_ns,1.74118
esc_1250,period_ns,0.8
esc_1250,power_mw,79.7376
esc_1250,setup_slack_ns,0.00639
esc_1250,synth_cells,27764
esc_1250,timed_endpoints,49038
esc_1250,wire_length_um,395340
