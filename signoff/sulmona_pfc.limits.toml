# Sulmona-PFC top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 45000                     # the top's own logic as placed in the trial netlist, 44,469 (run trial-01); first estimated at 15,000

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 2.352                 # 425 MHz, core clock divided by two
uncertainty_ns = [0.008, 0.035]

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

[[timing.port]]
name = ["mac_rx_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["pause_req_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["fab_tx_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["fab_credit_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.940]           # on the control clock
output_ns = [0.0, 0.940]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 1.7                 # the top grid's share of 2.5% per rail; each partition has 0.8%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_rx_gbps"          # slowest of the eight ports, one 128-bit beat a cycle
min = 108.7

[[goal]]
figure = "bench_tx_gbps"
min = 108.7

[[goal]]
figure = "bench_pause_latency_cycles"
max = 6

[[goal]]
figure = "die_area_um2"           # outline of eight partitions at 54% starting utilization, channels of at most 12 um, the strip
max = 610000
