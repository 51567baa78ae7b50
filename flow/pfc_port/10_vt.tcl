# Port partition Vt ECO on the routed database
#
# The extraction reads about 100 ps of setup worse than the global route on
# nets beside the bank channels' mouths, and an ECO that adds buffers there
# cannot route them among the fixed wires (run pfc_port-25). Every Vt flavour
# of an ASAP7 cell has the same outline and pins, so this stage only swaps
# cells on the failing paths to a faster flavour and keeps every wire.

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/eco.tcl

# No routing layers are set: with the global router set up on the routed
# database, the first swap crashed in its callback (GRouteDbCbk, signal 11,
# run pfc_port-28), and this stage routes nothing.
set reports $::env(STAGE_REPORTS)
set_propagated_clock [all_clocks]

set summary [open $reports/vt_summary.txt w]
fconfigure $summary -buffering line

eco_read_parasitics $::env(STAGE_SPEF)
report_slack $summary "routed"
puts $summary "slew violations      [sta::max_slew_violation_count]"

# swap
set before [eco_snapshot]
repair_timing -setup -sequence "vt_swap" -skip_last_gasp -setup_margin 5 -verbose
report_slack $summary "swapped"
puts $summary "slew violations      [sta::max_slew_violation_count]"

# Nothing may move, appear or change its outline, or the wires no longer fit.
lassign $before insts_before nets_before
set swapped 0
set bad 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $insts_before $name]} {
    puts "Error: $name is new"
    incr bad
    continue
  }
  lassign [dict get $insts_before $name] x y orient master
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    puts "Error: $name moved"
    incr bad
  }
  set now [$inst getMaster]
  if {[$now getName] ne $master} {
    set old [[ord::get_db] findMaster $master]
    if {[$old getWidth] != [$now getWidth] || [$old getHeight] != [$now getHeight]
        || [regsub {_(R|L|SL)$} $master ""] ne [regsub {_(R|L|SL)$} [$now getName] ""]} {
      puts "Error: $name changed from $master to [$now getName], not a Vt flavour of it"
      incr bad
    }
    incr swapped
  }
}
if {[dict size $insts_before] != [llength [$block getInsts]]} {
  puts "Error: [expr {[dict size $insts_before] - [llength [$block getInsts]]}] instances removed"
  incr bad
}
lassign [eco_snapshot] insts_now nets_now
if {$nets_now ne $nets_before} {
  puts "Error: the swap changed the connections of some nets"
  incr bad
}
if {$bad > 0} {
  exit 1
}
puts $summary "cells swapped        $swapped"

tee -file $reports/vt_paths.rpt -quiet {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout}
}
close $summary

check_placement -verbose
check_macros
check_supply_pins
check_constraints
write_stage
