# Port partition setup and hold repair on the global route's estimate, the
# changed nets routed again, and antenna diodes

source $::env(FLOW_DIR)/common/stage.tcl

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
# The resizer works from the SPEF that the global-route stage wrote of its
# estimate, read over a placement estimate as the post-route ECO reads its
# extraction, so untouched nets keep the routed figures and changed nets
# take the placement estimate. With the routes' estimate as its source, the
# resizer sends every changed net through the router's incremental 3D maze
# route, which failed with GRT-0183 on the first iteration of repair_design
# (runs pfc_port-22 and pfc_port-26).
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
# Setup and hold only. The slew repairs wait for the ECO on the extraction:
# here, in run pfc_port-27, their 144 buffers and repeaters went onto long
# read-data nets at the bank channels' mouths, whose pins the detailed
# router could not reach cleanly (1,346 markers after 12 passes, at the
# channel beside g_bank[5].u_low).
#
# No buffer is removed: the router's incremental update lost the pin of a
# removed buffer's net (GRT-0703) on the first move of run pfc_port-28.
repair_timing -setup -setup_margin $setup_margin(grt) -skip_buffer_removal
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
