# Port partition global route; the repair on its estimate follows in 9_repair.tcl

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
puts $summary "slew violations      [sta::max_slew_violation_count]"

# The routed estimate, for the repair stage (9_repair.tcl), which reads it
# in a session of its own, one SPEF for each corner beside this database.
estimate_parasitics -global_routing -spef_file [file rootname $::env(STAGE_OUT)].routed.spef
close $summary

tee -file $reports/grt_paths.rpt -quiet {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout}
}

check_placement -verbose
check_macros
check_supply_pins
check_constraints
write_stage
