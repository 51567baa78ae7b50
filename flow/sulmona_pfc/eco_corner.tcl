# Top post-route ECO at one corner, with that corner alone in the session
#
# Sign-off of run sulmona_pfc-12 found hold misses at FF (-15.1 ps in the
# schedulers) and slew misses on the routed top that the hold stages at
# global route had met on the estimate. This stage repairs them against the
# extraction of the routed database, once for each corner, fast first, each
# in a session of its own: with both corners loaded, the fast corner gives
# ctrl_clk the slow corner's latency up to its gate (design review C25). At
# the fast corner it repairs hold; at the slow corner slew, setup and hold.
# Only the nets that the repair touched are routed again (see eco.tcl).

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/sulmona_pfc/partition_views.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/common/routed_slew.tcl

if {[llength $corners] != 1} {
  puts "Error: the ECO runs here with exactly one corner loaded, not $corners"
  exit 1
}
set reports $::env(STAGE_REPORTS)
set out [file dirname $::env(STAGE_OUT)]
set_routing_layers -signal $signal_layers -clock M6-M7
set_propagated_clock [all_clocks]

set summary [open $reports/eco_${corners}_summary.txt w]
fconfigure $summary -buffering line

eco_read_parasitics $::env(STAGE_SPEF)
report_slack $summary "routed"
set paths $reports/eco_${corners}_paths_before.rpt
close [open $paths w]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} \
  >> $paths
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 >> $paths

# repair
# The fill goes first, so that the new and resized cells find room, and the
# global router keeps its routes of the untouched nets.
set before [eco_snapshot]
remove_fillers
global_route -start_incremental
eco_read_parasitics $::env(STAGE_SPEF)
set_placement_padding -global -left 1 -right 1
if {$corners eq "slow"} {
  repair_design -max_wire_length $max_wire_length
  repair_routed_slew $summary "routed slew"
    # Removing a buffer merges the global routes of its two nets, which
  # stopped the partition's ECO with GRT-0703 (pfc_port-24).
  repair_timing -setup -setup_margin $setup_margin(drt) -skip_buffer_removal
}
set hold_before [hold_buffer_count]
repair_hold $hold_margin
puts $summary "hold buffers         [expr {[hold_buffer_count] - $hold_before}]"
eco_legalize $before detailed_placement
set changed [eco_changed_nets $before]
puts $summary "nets routed again    [llength $changed]"
eco_unroute $changed
# Without -allow_congestion the incremental route also takes the wires off
# every net that crosses a congested cell: about 870 nets beyond the repair's own,
# the write-data buses among them, which the detailed router then had to
# route among fixed wires (32,085 violations after its first pass, ECO of
# pfc_port-24).
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_${corners}_congestion.rpt
puts $summary "nets without wires   [eco_unrouted_count]"
report_slack $summary "repaired"

# fill and detailed route
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
close $summary
eco_route_and_check $reports eco_${corners}
