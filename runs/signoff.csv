name,figure,value
malva_attn,bench_cycles,5633
malva_attn,bench_key_latency_cycles,39
malva_attn,bench_key_rate_pct,100.29
malva_attn,bench_stall_cycles,0
malva_attn,bench_window_key_rate_pct,28.8
malva_attn,cell_area_um2,12806.2
malva_attn,core_area_um2,157530
malva_attn,die_area_um2,158443
malva_attn,excepted_endpoints,80
malva_attn,exceptions,3
malva_attn,hold_slack_ns,0.008419
malva_attn,period_ns,0.74
malva_attn,power_mw,329.107
malva_attn,setup_slack_ns,0.028118
malva_attn,synth_cells,58762
malva_attn,timed_endpoints,82829
malva_attn,wire_length_um,1.00514e+06
malva_tile,bench_cycles,5633
malva_tile,bench_key_latency_cycles,39
malva_tile,bench_key_rate_pct,100.29
malva_tile,bench_stall_cycles,0
malva_tile,bench_window_key_rate_pct,28.8
malva_tile,cell_area_um2,5006.36
malva_tile,core_area_um2,7436.5
malva_tile,die_area_um2,7625.81
malva_tile,excepted_endpoints,0
malva_tile,exceptions,1
malva_tile,hold_slack_ns,0.007296
malva_tile,period_ns,0.74
malva_tile,power_mw,22.1487
malva_tile,setup_slack_ns,0.024392
malva_tile,synth_cells,32056
malva_tile,timed_endpoints,34815
malva_tile,wire_length_um,156442
