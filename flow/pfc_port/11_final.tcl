# Port partition final database, netlist, parasitics and timing

source $::env(FLOW_DIR)/common/stage.tcl

set reports $::env(STAGE_REPORTS)
set out [file dirname $::env(STAGE_OUT)]
set_propagated_clock [all_clocks]

# The database and DEF are written before extraction, which drops the
# router's patches.
global_connect
check_supply_pins
check_macros
check_placement -verbose

# nets named as an instance
# The netlist would declare such a name twice, which Yosys and Icarus refuse.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

write_stage
write_def $out/final.def
write_verilog $out/final.v
write_abstract_lef -bloat_occupied_layers $out/views/pfc_port.lef

# extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/final.spef
# The timing figures are written one corner a session afterwards, from this
# extraction, since the kit has one set of rules for both corners.
