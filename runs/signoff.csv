name,figure,value
drumlin_rqp,bench_cycles,2077
drumlin_rqp,bench_light_read_latency_max,17
drumlin_rqp,bench_loaded_read_latency_max,218
drumlin_rqp,bench_loaded_read_latency_mean,176
drumlin_rqp,bench_random_read_latency_max,281
drumlin_rqp,bench_read_latency,10
drumlin_rqp,bench_tx_cycles_per_flit,4
drumlin_rqp,cell_area_um2,8713.18
drumlin_rqp,core_area_um2,28058.9
drumlin_rqp,die_area_um2,29524.8
drumlin_rqp,excepted_endpoints,76
drumlin_rqp,exceptions,16
drumlin_rqp,hold_slack_ns,0.016967
drumlin_rqp,max_delays_ns,2.444
drumlin_rqp,period_ns,1.111
drumlin_rqp,power_mw,197.991
drumlin_rqp,setup_slack_ns,0.039118
drumlin_rqp,synth_cells,49098
drumlin_rqp,timed_endpoints,41760
drumlin_rqp,wire_length_um,428410
drumlin_rqp_eco1,bench_cycles,2059
drumlin_rqp_eco1,bench_light_read_latency_max,26
drumlin_rqp_eco1,bench_loaded_read_latency_max,221
drumlin_rqp_eco1,bench_loaded_read_latency_mean,177.8
drumlin_rqp_eco1,bench_random_read_latency_max,265
drumlin_rqp_eco1,bench_read_latency,10
drumlin_rqp_eco1,bench_tx_cycles_per_flit,4
drumlin_rqp_eco1,cell_area_um2,8662.9
drumlin_rqp_eco1,core_area_um2,28058.9
drumlin_rqp_eco1,die_area_um2,29524.8
drumlin_rqp_eco1,excepted_endpoints,76
drumlin_rqp_eco1,exceptions,16
drumlin_rqp_eco1,hold_slack_ns,0.01345
drumlin_rqp_eco1,max_delays_ns,2.444
drumlin_rqp_eco1,period_ns,1.111
drumlin_rqp_eco1,power_mw,197.717
drumlin_rqp_eco1,setup_slack_ns,0.024299
drumlin_rqp_eco1,synth_cells,48414
drumlin_rqp_eco1,timed_endpoints,41736
drumlin_rqp_eco1,wire_length_um,429855
