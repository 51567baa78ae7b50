# Extraction of a routed database into a SPEF, in a session of its own
#
# extract_parasitics drops the detailed router's patches from the database
# it runs on. The ECO stage that extracted its own input and then routed
# the changed nets found every dropped patch as a violation (min area, rect
# only, end of line: 2.48 million markers in the first pass on pfc_port-24),
# so the ECO reads a SPEF written here and never extracts itself.

source $::env(FLOW_DIR)/common/stage.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_SPEF_OUT)
