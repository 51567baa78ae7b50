# Port partition global route and repair at the global-route margin

source $::env(FLOW_DIR)/common/stage.tcl

set reports $::env(STAGE_REPORTS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

set_route_adjustments

# The router drops a clock net's double-spacing rule under congestion one net
# at a time and starts its rip-up rounds again after each, which took three
# rounds of 15 for the first three nets. The rules go before routing instead.
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Global routing stops the stage on any overflow. In runs pfc_port-19 and
# pfc_port-20 the first route needed 24 rip-up rounds, and after the repair
# the second still had 7 overflows in four GCells at the north tier's channel
# mouths after 25, so both get 40.
#
# The router's layer assignment takes the timing-critical nets to the less
# resistive upper layers (-resistance_aware). On the clock-tree database of
# run pfc_port-21, both routed alike otherwise, the estimate after routing
# read -118.8 ps of setup (TNS -23,470 ps) with it and -508.4 ps
# (TNS -387,206 ps) without; M2 and M3 have about 30 ohm/um, M4 and M5 18.
global_route -verbose -congestion_iterations 40 -resistance_aware \
  -congestion_report_file $reports/grt_congestion.rpt

set summary [open $reports/grt_summary.txt w]
fconfigure $summary -buffering line
estimate_parasitics -global_routing
report_slack $summary "routed"

# No repair at this stage
# In run pfc_port-22 the repair after the resistance-aware route stopped the
# stage: repair_design buffered a net, and the router's incremental 3D maze
# route of that net failed with GRT-0183 (heap underflow). The route alone
# read -93.9 ps of setup at slow and met hold at both corners, so the
# partition goes to detailed routing with the tree stage's repair, and what
# is left is for the ECO on the routed database. Earlier runs repaired here
# and routed the design again in full; without the resistance-aware route
# that left -361.5 ps (run pfc_port-21).

# antennas
# Diodes go in here, ahead of the filler that the routing stage places first.
repair_antennas -iterations 5
estimate_parasitics -global_routing
report_slack $summary "repaired"
close $summary

tee -file $reports/grt_paths.rpt -quiet {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout}
}

check_placement -verbose
check_macros
check_supply_pins
check_constraints
write_stage
