# Top post-route ECO at the fast corner alone: hold (see eco_corner.tcl)

source $::env(FLOW_DIR)/sulmona_pfc/eco_corner.tcl
