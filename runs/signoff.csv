name,figure,value
decoder,bench_accept_cycles,24
decoder,bench_round_cycles,137
decoder,bench_weight_latency_cycles,12
decoder,cell_area_um2,7349.57
decoder,core_area_um2,137075
decoder,die_area_um2,139064
decoder,excepted_endpoints,12818
decoder,exceptions,15
decoder,hold_slack_ns,0.003356
decoder,max_delays_ns,1.25
decoder,period_ns,1.25
decoder,power_mw,88.4818
decoder,setup_slack_ns,0.036442
decoder,synth_cells,48516
decoder,timed_endpoints,57330
decoder,wire_length_um,609960
decoder_tile,bench_accept_cycles,24
decoder_tile,bench_round_cycles,137
decoder_tile,bench_weight_latency_cycles,12
decoder_tile,cell_area_um2,5790.77
decoder_tile,core_area_um2,11056.8
decoder_tile,die_area_um2,11566.3
decoder_tile,excepted_endpoints,0
decoder_tile,exceptions,4
decoder_tile,hold_slack_ns,0.016338
decoder_tile,period_ns,1.25
decoder_tile,power_mw,4.7449
decoder_tile,setup_slack_ns,0.034781
decoder_tile,synth_cells,46037
decoder_tile,timed_endpoints,13526
decoder_tile,wire_length_um,221185
