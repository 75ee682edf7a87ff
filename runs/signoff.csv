name,figure,value
malva_attn,bench_cycles,5633
malva_attn,bench_halves_order_key_rate_pct,100
malva_attn,bench_key_latency_cycles,39
malva_attn,bench_key_latency_max_cycles,398
malva_attn,bench_key_latency_mean_cycles,62.1
malva_attn,bench_key_latency_min_cycles,39
malva_attn,bench_key_rate_pct,100
malva_attn,bench_load_order_key_rate_pct,88.66
malva_attn,bench_score_beats_compared,812
malva_attn,bench_score_beats_duplicated,0
malva_attn,bench_score_beats_lost,0
malva_attn,bench_skid_peak_beats,3
malva_attn,bench_stall_cycles,0
malva_attn,bench_wait_push_cycles,1
malva_attn,bench_window_key_rate_pct,28.39
malva_attn,cell_area_um2,10500.3
malva_attn,core_area_um2,151988
malva_attn,die_area_um2,152882
malva_attn,excepted_endpoints,80
malva_attn,exceptions,3
malva_attn,hold_slack_ns,0.006314
malva_attn,period_ns,0.74
malva_attn,power_mw,324.045
malva_attn,setup_slack_ns,0.038633
malva_attn,synth_cells,58590
malva_attn,timed_endpoints,82829
malva_attn,wire_length_um,928206
malva_attn-eco,bench_cycles,5633
malva_attn-eco,bench_halves_order_key_rate_pct,100
malva_attn-eco,bench_key_latency_cycles,39
malva_attn-eco,bench_key_latency_max_cycles,398
malva_attn-eco,bench_key_latency_mean_cycles,62.1
malva_attn-eco,bench_key_latency_min_cycles,39
malva_attn-eco,bench_key_rate_pct,100
malva_attn-eco,bench_load_order_key_rate_pct,88.66
malva_attn-eco,bench_score_beats_compared,812
malva_attn-eco,bench_score_beats_duplicated,0
malva_attn-eco,bench_score_beats_lost,0
malva_attn-eco,bench_skid_peak_beats,3
malva_attn-eco,bench_stall_cycles,0
malva_attn-eco,bench_wait_push_cycles,1
malva_attn-eco,bench_window_key_rate_pct,28.39
malva_attn-eco,cell_area_um2,10631.7
malva_attn-eco,core_area_um2,151988
malva_attn-eco,die_area_um2,152882
malva_attn-eco,excepted_endpoints,80
malva_attn-eco,exceptions,3
malva_attn-eco,hold_slack_ns,0.005375
malva_attn-eco,period_ns,0.74
malva_attn-eco,power_mw,324.101
malva_attn-eco,setup_slack_ns,0.039424
malva_attn-eco,synth_cells,60068
malva_attn-eco,timed_endpoints,82829
malva_attn-eco,wire_length_um,937325
malva_tile,bench_cycles,5633
malva_tile,bench_key_latency_cycles,39
malva_tile,bench_key_latency_max_cycles,398
malva_tile,bench_key_latency_mean_cycles,62.1
malva_tile,bench_key_latency_min_cycles,39
malva_tile,bench_key_rate_pct,100
malva_tile,bench_score_beats_compared,812
malva_tile,bench_score_beats_duplicated,0
malva_tile,bench_score_beats_lost,0
malva_tile,bench_skid_peak_beats,3
malva_tile,bench_stall_cycles,0
malva_tile,bench_wait_push_cycles,1
malva_tile,bench_window_key_rate_pct,28.39
malva_tile,cell_area_um2,4965.66
malva_tile,core_area_um2,7350.65
malva_tile,die_area_um2,7539.03
malva_tile,excepted_endpoints,0
malva_tile,exceptions,1
malva_tile,hold_slack_ns,0.008299
malva_tile,period_ns,0.74
malva_tile,power_mw,22.0043
malva_tile,setup_slack_ns,0.021936
malva_tile,synth_cells,32056
malva_tile,timed_endpoints,34815
malva_tile,wire_length_um,153833
