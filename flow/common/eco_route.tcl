# ECO detailed route resumed in a session of its own, on the database that
# the ECO stage wrote when the router stopped on a pin without access point
# (see eco_detailed_route in eco.tcl). ECO_NAME names the stage's reports;
# ECO_CLOCK_LAYERS gives the clock's layers where they are not the level's
# default; ECO_VIEWS, where set, is sourced for the partitions' views.

source $::env(FLOW_DIR)/common/stage.tcl
if {[info exists ::env(ECO_VIEWS)]} {
  source $::env(ECO_VIEWS)
}
source $::env(FLOW_DIR)/common/eco.tcl

set clock [expr {[info exists ::env(ECO_CLOCK_LAYERS)] ? $::env(ECO_CLOCK_LAYERS) : $clock_layers}]
set_routing_layers -signal $signal_layers -clock $clock
set_propagated_clock [all_clocks]
eco_route_and_check $::env(STAGE_REPORTS) $::env(ECO_NAME)
