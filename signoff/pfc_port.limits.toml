# Sulmona-PFC port partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 55000                     # the partition as placed in the trial netlist, 54,322 (run trial-01); first estimated at 24,000

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.176                 # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                  # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[limits]
ir_drop_pct = 0.8                 # the partition's share of 2.5% per rail; the top grid has 1.7%

[power]
macro_mw.fakeram_256x128 = 2.5    # every SRAM counted as active
macro_mw.fakeram7_256x32 = 0.8

[routing]
top_layer = "M5"
top_supply_layer = "M6"

[[goal]]
figure = "bench_rx_gbps"          # slowest port, one 128-bit beat a cycle
min = 108.7

[[goal]]
figure = "bench_tx_gbps"
min = 108.7

[[goal]]
figure = "bench_pause_latency_cycles"
max = 6

[[goal]]
figure = "die_area_um2"           # outline at 54% starting utilization, macros counted, on the frozen RTL
max = 58800
