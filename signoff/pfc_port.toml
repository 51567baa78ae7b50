# Port partition pfc_port, hardened once and placed eight times
include = "signoff/pfc_port.limits.toml"
design = "designs/pfc_port.json"

[files]
synth = "build/pfc_port/1_synth.v"
odb = "build/pfc_port/final.odb"
gds = "build/pfc_port/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/pfc_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfc_port.shift.sdc"]

# memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into four chains by an odb script after global placement"

# port budgets
# The partition's share of the top's budgets, from the top's wire lengths.
[[timing.port]]
name = ["mac_rx_*"]
modes = ["func"]
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.580]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["pause_req_*"]
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["fab_tx_*"]
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.900]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["deq_*", "qstat_*", "reg_*", "quanta_tick", "irq", "rst_n", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.000]
output_ns = [0.0, 3.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# power
[power]
workload = "test=workload"
