# Port partition: the detailed router's last markers routed again

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/eco.tcl

set reports $::env(STAGE_REPORTS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# nets on the markers
# The router ends with a few shorts where read-data nets reach a macro's pin
# edge (five in run pfc_port-23). Those nets lose their wires and are routed
# again with every other wire kept.
set handle [open $reports/drt_violations.rpt]
set text [read $handle]
close $handle
set names {}
foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
  if {$name ni {VDD VSS}} {
    lappend names $name
  }
}
set names [lsort -unique $names]
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    puts "Error: no net $name in the database"
    exit 1
  }
  lappend nets [$net getName]
}
puts "Fix: [llength $nets] nets on the router's markers: $nets"
eco_unroute $nets

detailed_route -output_drc $reports/fix_violations.rpt -drc_report_iter_step 10 \
  -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $reports/fix_violations.rpt]} {
  set handle [open $reports/fix_violations.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "Fix: $violations markers after routing again"

check_antennas -report_file $reports/fix_antennas.rpt
check_placement -verbose
check_macros
check_supply_pins
check_constraints
write_stage
