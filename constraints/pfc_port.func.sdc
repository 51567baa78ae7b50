# Port partition pfc_port, mode func (ps, fF)

# core clock
create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan off
# Functional operation never asserts scan_en, so it is held at 0 here.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM models come with a typical view only, so their delays carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
# Budgets count from the mean clock arrival at the partition's registers and
# cover everything outside the partition, the top's wiring included.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# MAC receive, south edge
set_input_delay {*}$core -max 580 [get_ports -filter {direction == input} mac_rx_*]
set_input_delay {*}$core -min 0 [get_ports -filter {direction == input} mac_rx_*]
set_output_delay {*}$core -max 580 [get_ports mac_rx_ready]
set_output_delay {*}$core -min 0 [get_ports mac_rx_ready]

# pause requests, south edge
set_input_delay {*}$core -max 520 [get_ports pause_req_ready]
set_input_delay {*}$core -min 0 [get_ports pause_req_ready]
set_output_delay {*}$core -max 520 [get_ports -filter {direction == output} pause_req_*]
set_output_delay {*}$core -min 0 [get_ports -filter {direction == output} pause_req_*]

# fabric beats, north edge to the top's fabric output stage
set_input_delay {*}$core -max 800 [get_ports fab_tx_ready]
set_input_delay {*}$core -min 0 [get_ports fab_tx_ready]
set_output_delay {*}$core -max 900 [get_ports -filter {direction == output} fab_tx_*]
set_output_delay {*}$core -min 0 [get_ports -filter {direction == output} fab_tx_*]

# grants, queue status, register bus, timebase, interrupt and reset, north edge
set_input_delay {*}$core -max 900 [get_ports {deq_grant_* reg_req_* quanta_tick rst_n}]
set_input_delay {*}$core -min 0 [get_ports {deq_grant_* reg_req_* quanta_tick rst_n}]
set_output_delay {*}$core -max 900 [get_ports {deq_done_* qstat_* reg_rsp_* irq}]
set_output_delay {*}$core -min 0 [get_ports {deq_done_* qstat_* reg_rsp_* irq}]

# scan, north edge
# The top gives the run from its east pins two core cycles in this mode, so
# the partition keeps the same share as a registered port.
set_input_delay {*}$core -max 900 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 900 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]
