name,figure,value
pfc_port,bench_cycles,23947
pfc_port,bench_pause_latency_cycles,6
pfc_port,bench_rx_gbps,108.84
pfc_port,bench_tx_gbps,108.83
pfc_port,cell_area_um2,7609.39
pfc_port,core_area_um2,56563.1
pfc_port,die_area_um2,58082.1
pfc_port,excepted_endpoints,0
pfc_port,exceptions,2
pfc_port,hold_slack_ns,-0.21165
pfc_port,period_ns,1.176
pfc_port,setup_slack_ns,-0.470029
pfc_port,synth_cells,54047
pfc_port,timed_endpoints,33782
pfc_port,wire_length_um,951411
