# Final timing figures of one corner, on the final database and its extraction

source $::env(FLOW_DIR)/common/stage.tcl

if {[llength $corners] != 1} {
  puts "Error: the final figures are written with exactly one corner loaded, not $corners"
  exit 1
}
set reports $::env(STAGE_REPORTS)
read_spef $::env(STAGE_SPEF)
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} \
  > $reports/final_paths_$corners.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 >> $reports/final_paths_$corners.rpt

set summary [open $reports/final_$corners.txt w]
report_slack $summary "extracted"
puts $summary [format "pins over the slew limit %d, over the capacitance limit %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
foreach clock [lsort [lmap clock_object [all_clocks] {get_name $clock_object}]] {
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  # one corner loaded, so each pin has one arrival
  dict for {pin values} $pins {
    lappend times [expr {1e12 * [lindex [dict values $values] 0]}]
  }
  if {![llength $times]} {
    continue
  }
  puts $summary [format "%-8s %-4s insertion delay: min %6.1f mean %6.1f max %6.1f ps, %d registers" \
    $clock $corners [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times] [llength $times]]
}
close $summary

