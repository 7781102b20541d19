name,figure,value
par,bench_chunk_rate,1
par,bench_flow_update_rate,1
par,bench_latency_cycles,10
par,bench_segment_rate,4
par,bench_split_fanout,4
par,cell_area_um2,10502.7
par,core_area_um2,51316.9
par,die_area_um2,53336.2
par,excepted_endpoints,2200
par,exceptions,18
par,hold_slack_ns,0.013359
par,max_delays_ns,32.943
par,period_ns,0.943
par,power_mw,129.376
par,segment_rate_per_lane,1
par,setup_slack_ns,0.017941
par,synth_cells,51460
par,timed_endpoints,57638
par,wire_length_um,993277
par_eco,bench_chunk_rate,1
par_eco,bench_flow_update_rate,1
par_eco,bench_latency_cycles,10
par_eco,bench_segment_rate,4
par_eco,bench_split_fanout,4
par_eco,cell_area_um2,10523.9
par_eco,core_area_um2,51316.9
par_eco,die_area_um2,53336.2
par_eco,excepted_endpoints,2202
par_eco,exceptions,18
par_eco,hold_slack_ns,0.009662
par_eco,max_delays_ns,32.943
par_eco,period_ns,0.943
par_eco,power_mw,129.388
par_eco,segment_rate_per_lane,1
par_eco,setup_slack_ns,0.010377
par_eco,synth_cells,51414
par_eco,timed_endpoints,57639
par_eco,wire_length_um,1.0042e+06
par_lp,bench_chunk_rate,1
par_lp,bench_flow_update_rate,1
par_lp,bench_latency_cycles,10
par_lp,bench_segment_rate,4
par_lp,bench_split_fanout,4
par_lp,cell_area_um2,9767.26
par_lp,core_area_um2,51316.9
par_lp,die_area_um2,53336.2
par_lp,excepted_endpoints,2248
par_lp,exceptions,18
par_lp,hold_slack_ns,0.010573
par_lp,max_delays_ns,32.943
par_lp,period_ns,0.943
par_lp,power_mw,123.531
par_lp,segment_rate_per_lane,1
par_lp,setup_slack_ns,0.018061
par_lp,synth_cells,51287
par_lp,timed_endpoints,57734
par_lp,wire_length_um,921361
