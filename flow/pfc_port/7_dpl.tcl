# Port partition detailed placement and placement-stage repair

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/scan_enable.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -global -left 1 -right 1

# ties next to their loads
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout [lindex [get_lib_pins */$tie] 0]
}

# Sign-off wants a buffer at every switching port, and repair leaves the
# ports with light loads unbuffered.
buffer_ports -inputs -outputs

legalize
estimate_parasitics -placement
repair_design_with_scan_enable
legalize

# The clock is still ideal here, so the stage margin stands in for the tree's
# skew and the detours that global routing will add.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin(place)
legalize
optimize_mirroring

check_placement -verbose
check_macros
check_supply_pins
check_grid
check_constraints
write_stage
