name,figure,value
icache-base,bench_hit_ipc_x100,195
icache-base,bench_hit_latency_cycles,4
icache-base,cell_area_um2,599799
icache-base,core_area_um2,3.27842e+06
icache-base,die_area_um2,3.3856e+06
icache-base,excepted_endpoints,1852
icache-base,exceptions,18
icache-base,hold_slack_ns,0.040266
icache-base,max_delays_ns,49.09
icache-base,period_ns,9.09
icache-base,power_mw,55.9731
icache-base,setup_slack_ns,0.81748
icache-base,synth_cells,27350
icache-base,timed_endpoints,21512
icache-base,wire_length_um,3.40281e+06
icache-eco,bench_hit_ipc_x100,195
icache-eco,bench_hit_latency_cycles,4
icache-eco,cell_area_um2,599799
icache-eco,core_area_um2,3.27842e+06
icache-eco,die_area_um2,3.3856e+06
icache-eco,excepted_endpoints,1852
icache-eco,exceptions,18
icache-eco,hold_slack_ns,0.040266
icache-eco,max_delays_ns,48.696
icache-eco,period_ns,8.696
icache-eco,power_mw,58.4574
icache-eco,setup_slack_ns,0.42348
icache-eco,synth_cells,27350
icache-eco,timed_endpoints,21512
icache-eco,wire_length_um,3.40281e+06
