# Top post-route ECO at the slow corner alone: slew, setup and hold (see
# eco_corner.tcl)

source $::env(FLOW_DIR)/sulmona_pfc/eco_corner.tcl
