# Port partition repair on the global route's estimate, the changed nets
# routed again, and antenna diodes

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/routed_slew.tcl

set reports $::env(STAGE_REPORTS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

# The tree stage's repair worked on the placement estimate, and the routed
# estimate shows what it left: in run pfc_port-24 a BUFx2 of the placement
# stage drove 47 fF of read-data wire to the read register at 308 ps of
# slew (641 ps at the next gate), and the design went to detailed routing
# with 490 pins over the slew limit and -167.4 ps of setup at extraction
# (design review C23). So the repair works on the routed estimate.
#
# It does so in this session, which has no global routes, from the SPEF
# that the global-route stage wrote of its estimate, read over a placement
# estimate as the post-route ECO reads its extraction: untouched nets keep
# the routed figures and the nets that the repair changes take the
# placement estimate. In a session that holds the routes, the resizer sends
# every changed net through the router's incremental 3D maze route, which
# failed with GRT-0183 on the first iteration of repair_design (runs
# pfc_port-22 and pfc_port-26); with the routes' estimate kept as the source
# but the router not called, it estimated changed nets from routes that no
# longer reached their pins (EST-0026), and its setup repair made no
# progress (pfc_port-26, first try).
set summary [open $reports/repair_summary.txt w]
fconfigure $summary -buffering line
estimate_parasitics -placement
foreach corner $corners {
  set spef [file rootname $::env(STAGE_IN)].routed_$corner.spef
  if {![file exists $spef]} {
    puts "Error: no routed estimate for $corner: $spef"
    exit 1
  }
  read_spef -corner $corner $spef
}
report_slack $summary "read back"
puts $summary "slew violations      [sta::max_slew_violation_count]"

# Only the nets that the repair and the legalization change are routed again.
# A second full route moved nets that the repair had not touched: in run
# pfc_port-27 it took a read-data net through a bank channel from 23 to 52 fF
# (225 ps of wire) and the design from -16.8 ps to -60.9 ps, undid the hold
# repair (-10.4 ps at fast) and left 229 pins over the slew limit. Routed
# incrementally, the same repair read -17.8 ps, +6.1 ps and 51 pins.
set_route_adjustments
global_route -start_incremental
set_placement_padding -global -left 1 -right 1
# The SRAM clock buffers beside the pins stand fixed without padding (see the
# clock-tree stage), and padding is not kept in the database.
set_placement_padding -instances [get_cells sram_clock_buffer_*] -left 0 -right 0
repair_design -max_wire_length $max_wire_length
# the nets whose routed wire takes their loads over the slew limit, which
# repair_design does not see (routed_slew.tcl)
repair_routed_slew $summary "routed slew"
repair_timing -setup -setup_margin $setup_margin(grt)
set before [hold_buffer_count]
repair_hold $hold_margin
puts $summary "hold buffers         [expr {[hold_buffer_count] - $before}]"
legalize
# The padding is for the legalization of the repair's cells only; the
# placement check reads it too and fails cells that abut a macro's halo.
set_placement_padding -global -left 0 -right 0
check_placement -verbose
report_slack $summary "repaired"

global_route -end_incremental -congestion_report_file $reports/repair_congestion.rpt
estimate_parasitics -global_routing
report_slack $summary "routed"
puts $summary "slew violations      [sta::max_slew_violation_count]"

# antennas
# Diodes go in here, ahead of the filler that the routing stage places first.
repair_antennas -iterations 5
estimate_parasitics -global_routing
report_slack $summary "antennas"
close $summary

tee -file $reports/repair_paths.rpt -quiet {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout}
}

check_placement -verbose
check_macros
check_supply_pins
check_constraints
write_stage
