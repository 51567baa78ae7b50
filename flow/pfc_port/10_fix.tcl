# Port partition: the router's last markers, routed again with room around them

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/eco.tcl

set reports $::env(STAGE_REPORTS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# markers and their nets
# The router ends with one or two shorts where a read-data net reaches the
# east pin edge of g_bank[2].u_low: with the M5 tracks of the channel beside
# that edge taken, it drops a V4 onto the pin inside the via blockage over
# the macro (runs pfc_port-23 and -24). Routing the marker nets again with
# every other wire kept gave the same markers (pfc_port-23). So every net
# whose pins span a box within 2 um of a marker loses its wires as well,
# and all of them are routed again together.
set report $reports/$::env(FIX_MARKERS)
if {![file exists $report]} {
  puts "Error: no marker report $report"
  exit 1
}
set handle [open $report]
set text [read $handle]
close $handle
set boxes {}
foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
  lappend boxes [list [expr {round(($x0 - 2.0) * $dbu)}] [expr {round(($y0 - 2.0) * $dbu)}] \
                   [expr {round(($x1 + 2.0) * $dbu)}] [expr {round(($y1 + 2.0) * $dbu)}]]
}
set markers [regexp -all -line {^\s*violation type:} $text]
if {[llength $boxes] != $markers} {
  puts "Error: $markers markers but [llength $boxes] boxes read from $report"
  exit 1
}
# A net's extent is taken from its pins, since the wire's own box is not
# readable from Tcl.
set names {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    continue
  }
  set nx0 [tcl::mathfunc::min {*}$xs]
  set nx1 [tcl::mathfunc::max {*}$xs]
  set ny0 [tcl::mathfunc::min {*}$ys]
  set ny1 [tcl::mathfunc::max {*}$ys]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$nx1 >= $x0 && $nx0 <= $x1 && $ny1 >= $y0 && $ny0 <= $y1} {
      lappend names [$net getName]
      break
    }
  }
}
puts "Fix: $markers markers in $report, [llength $names] nets near them routed again"
set summary [open $reports/fix_summary.txt w]
puts $summary "markers before       $markers ($report)"
puts $summary "nets routed again    [llength $names]"
if {$markers > 0} {
  eco_unroute $names
  eco_detailed_route $reports $summary fix
}
close $summary

check_antennas -report_file $reports/fix_antennas.rpt
check_placement -verbose
check_macros
check_supply_pins
check_constraints
write_stage
