name,figure,value
ecru_pgv,bench_cfg_write_cost_cycles,1
ecru_pgv,bench_poll_absorbed_reads,18
ecru_pgv,bench_poll_cost_cycles,2
ecru_pgv,bench_rx_beat_pct,100
ecru_pgv,bench_rx_latency_cycles,8
ecru_pgv,bench_tx_beat_pct,100
ecru_pgv,bench_tx_first_beat_cycles,10
ecru_pgv,cell_area_um2,3984.87
ecru_pgv,core_area_um2,78304.8
ecru_pgv,die_area_um2,79350
ecru_pgv,excepted_endpoints,1912
ecru_pgv,exceptions,5
ecru_pgv,hold_slack_ns,0.007767
ecru_pgv,max_delays_ns,0.941
ecru_pgv,period_ns,0.941
ecru_pgv,power_mw,106.049
ecru_pgv,setup_slack_ns,0.043931
ecru_pgv,synth_cells,16332
ecru_pgv,timed_endpoints,33296
ecru_pgv,wire_length_um,312371
ecru_pgv_eco,bench_cfg_write_cost_cycles,1
ecru_pgv_eco,bench_poll_absorbed_reads,18
ecru_pgv_eco,bench_poll_cost_cycles,2
ecru_pgv_eco,bench_rx_beat_pct,100
ecru_pgv_eco,bench_rx_latency_cycles,8
ecru_pgv_eco,bench_tx_beat_pct,100
ecru_pgv_eco,bench_tx_first_beat_cycles,10
ecru_pgv_eco,cell_area_um2,3984.87
ecru_pgv_eco,core_area_um2,78304.8
ecru_pgv_eco,die_area_um2,79350
ecru_pgv_eco,excepted_endpoints,1912
ecru_pgv_eco,exceptions,5
ecru_pgv_eco,hold_slack_ns,0.007767
ecru_pgv_eco,max_delays_ns,0.941
ecru_pgv_eco,period_ns,0.941
ecru_pgv_eco,power_mw,106.051
ecru_pgv_eco,setup_slack_ns,0.046509
ecru_pgv_eco,synth_cells,16317
ecru_pgv_eco,timed_endpoints,33298
ecru_pgv_eco,wire_length_um,312795
pgv_port,bench_cfg_write_cost_cycles,1
pgv_port,bench_poll_absorbed_reads,18
pgv_port,bench_poll_cost_cycles,2
pgv_port,bench_rx_beat_pct,100
pgv_port,bench_rx_latency_cycles,8
pgv_port,bench_tx_beat_pct,100
pgv_port,bench_tx_first_beat_cycles,10
pgv_port,cell_area_um2,4468.9
pgv_port,core_area_um2,14000.2
pgv_port,die_area_um2,14131.3
pgv_port,excepted_endpoints,0
pgv_port,exceptions,1
pgv_port,hold_slack_ns,0.007509
pgv_port,period_ns,0.941
pgv_port,power_mw,19.1147
pgv_port,setup_slack_ns,0.017718
pgv_port,synth_cells,24419
pgv_port,timed_endpoints,23534
pgv_port,utilization_pct,51.984
pgv_port,wire_length_um,165321
