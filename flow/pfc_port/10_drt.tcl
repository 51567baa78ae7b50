# Port partition fill and detailed route

source $::env(FLOW_DIR)/common/stage.tcl

set reports $::env(STAGE_REPORTS)
set_routing_layers -signal $signal_layers -clock $clock_layers
if {![grt::have_routes]} {
  puts "Error: [ord::get_db_block] has no global route"
  exit 1
}

# fill and decap
# Placed before routing, because decap cells added afterwards can break
# spacing to the wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# rows with empty sites
set row_width [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr row_width [$box yMin] [$box dx]
}
set covered [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict incr covered [$box yMin] [$box getDX]
}
set gaps 0
dict for {y width} $row_width {
  if {![dict exists $covered $y] || [dict get $covered $y] < $width} {
    incr gaps
  }
}
if {$gaps > 0} {
  puts "Error: $gaps rows are not filled"
  exit 1
}

# no vias up to M5 over the SRAMs
# The global router counts M5 over a macro as free, and its cells at the
# macros' pin edges lie partly over them, so the detailed router took three
# nets up to M5 from inside the macro's edge, where their M4 shorted the
# macro's blockage and one of its rails (run pfc_port-20). A cut blockage
# 48 nm inside each macro's outline forbids those vias only.
set via_layer [[ord::get_db_tech] findLayer V4]
set inset [expr {round(0.048 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $via_layer [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
}

# The markers level off at the macros' pin edges by the twentieth pass (10 in
# run pfc_port-27, 6 to 8 in pfc_port-28), and in pfc_port-28 the 53rd
# pass, on stubborn tiles, ran for over 25 minutes until the stage's time
# limit stopped it. So the route ends after 30 passes.
detailed_route -output_drc $reports/drt_violations.rpt -drc_report_iter_step 10 \
  -droute_end_iter 30 -verbose 1 -save_guide_updates

check_antennas -report_file $reports/drt_antennas.rpt

check_placement -verbose
check_macros
check_supply_pins
check_constraints
write_stage
