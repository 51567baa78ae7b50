name,figure,value
pfc_port,bench_cycles,24409
pfc_port,bench_pause_latency_cycles,6
pfc_port,bench_rx_gbps,108.84
pfc_port,bench_tx_gbps,108.82
pfc_port,cell_area_um2,7600.76
pfc_port,core_area_um2,56683.1
pfc_port,die_area_um2,58203.3
pfc_port,excepted_endpoints,0
pfc_port,exceptions,2
pfc_port,hold_slack_ns,-0.00961
pfc_port,period_ns,1.176
pfc_port,power_mw,106.995
pfc_port,setup_slack_ns,-0.118802
pfc_port,synth_cells,54386
pfc_port,timed_endpoints,33910
pfc_port,wire_length_um,968416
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
