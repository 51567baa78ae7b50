name,figure,value
pfc_port,bench_cycles,24551
pfc_port,bench_pause_latency_cycles,6
pfc_port,bench_rx_gbps,108.84
pfc_port,bench_tx_gbps,108.81
pfc_port,cell_area_um2,7965
pfc_port,core_area_um2,57402.9
pfc_port,die_area_um2,58930.1
pfc_port,excepted_endpoints,0
pfc_port,exceptions,2
pfc_port,hold_slack_ns,-0.001056
pfc_port,period_ns,1.176
pfc_port,power_mw,107.181
pfc_port,setup_slack_ns,-0.100103
pfc_port,synth_cells,58043
pfc_port,timed_endpoints,34638
pfc_port,wire_length_um,975503
sulmona_pfc,bench_cycles,24409
sulmona_pfc,bench_pause_latency_cycles,6
sulmona_pfc,bench_rx_gbps,108.84
sulmona_pfc,bench_tx_gbps,108.82
sulmona_pfc,cell_area_um2,8515.36
sulmona_pfc,core_area_um2,590527
sulmona_pfc,die_area_um2,604339
sulmona_pfc,excepted_endpoints,152
sulmona_pfc,exceptions,10
sulmona_pfc,hold_slack_ns,-0.001633
sulmona_pfc,max_delays_ns,1.176
sulmona_pfc,multicycles,3
sulmona_pfc,period_ns,1.176
sulmona_pfc,power_mw,884.176
sulmona_pfc,setup_slack_ns,-0.039919
sulmona_pfc,synth_cells,51128
sulmona_pfc,timed_endpoints,39908
sulmona_pfc,wire_length_um,1.51837e+06
