# Top final database, netlist, parasitics and timing

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/sulmona_pfc/partition_views.tcl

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
# The top's clock padding stages were built so up to run sulmona_pfc-09.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

write_stage
write_def $out/final.def
write_verilog $out/final.v

# extracted wires
# The kit has one set of extraction rules, so one SPEF serves both corners.
# The M8 and M9 straps carry no signal wire, so their missing resistance in
# the platform does not enter the extraction. The timing figures are written
# one corner a session afterwards: with both corners loaded, the fast corner
# gave the control clock the slow corner's latency up to its gate (design
# review C25).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/final.spef

set summary [open $reports/final_summary.txt w]
puts $summary "hold buffers         [hold_buffer_count]"
close $summary
