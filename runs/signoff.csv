name,figure,value
esc,bench_drain_vectors_per_cycle,1
esc,bench_dropped_words,0
esc,bench_slot_latency_cycles,17
esc,cell_area_um2,6270.38
esc,core_area_um2,33472.5
esc,die_area_um2,34283.8
esc,excepted_endpoints,1310
esc,exceptions,18
esc,hold_slack_ns,0.005156
esc,max_delays_ns,0.941176
esc,period_ns,0.941176
esc,power_mw,68.6466
esc,setup_slack_ns,0.0618
esc,synth_cells,27764
esc,timed_endpoints,49038
esc,wire_length_um,382818
