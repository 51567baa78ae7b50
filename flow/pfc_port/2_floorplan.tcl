# Port partition floorplan: outline, macros, pins and taps

source $::env(FLOW_DIR)/common/stage.tcl

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

# netlist area
# Scan flops replace DFFHQN after this stage, so each flop is counted at its
# scan twin's area, as the placed partition will be.
set site_width 0.054
set row_height 0.27
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# macros by query
set banks [dict create]
set links {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x32"} {
    lappend links $inst
    continue
  }
  if {$master ne "fakeram_256x128"} {
    continue
  }
  # The buffer's generate loop names each pair g_bank[b] with u_low holding
  # bits 127:0 and u_high bits 255:128.
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {g_bank\[(\d+)\]\.u_(low|high)\.} $name -> bank half]} {
    puts "Error: cannot read bank and half from $name"
    exit 1
  }
  if {[dict exists $banks $bank,$half]} {
    puts "Error: two macros for bank $bank $half"
    exit 1
  }
  dict set banks $bank,$half $inst
}
if {[dict size $banks] != 16 || [llength $links] != 2} {
  puts "Error: expected 16 fakeram_256x128 and 2 fakeram7_256x32, found [dict size $banks] and [llength $links]"
  exit 1
}
set links [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $links]

# outline
# Each bank pair faces an 18 um channel, which carries about 530 nets on the
# M3 and M5 tracks that reach the pins. The link column gets a narrower
# channel for its 154 nets.
set data_width 16.72
set tier_height 84.0
set link_width 8.36
set bank_channel 18.0
set link_channel 8.0
set utilization 0.54
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
# The south pins' wires climb the south tier on M5, the only partition layer
# open over the macros, and every wire that must turn before the middle band
# turns below the tier. With the four-row margin the global router ended at
# 80 overflows (run pfc_port-15), nearly all horizontal ones there, so the south margin
# is twelve rows of routing only.
set margin_south [expr {12 * $row_height}]

set core_width [snap [expr {$link_width + $link_channel + 4 * (2 * $data_width + $bank_channel)}] $site_width]

# Every row segment gets two endcaps, and taps stand about 50 um apart along
# the rows in a checkerboard. Tier rows are cut into five segments by the
# macros, with about 70 um of free length per row.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set tier_rows [expr {2 * ($tier_height + 1.08) / $row_height}]
set tier_free [expr {$core_width - 8 * $data_width - $link_width / 2}]
set area [expr {$cell_area + $macro_area}]
for {set i 0} {$i < 4} {incr i} {
  set core_height [snap [expr {$area / $utilization / $core_width}] $row_height]
  set band_rows [expr {$core_height / $row_height - $tier_rows}]
  set taps [expr {2 * ($band_rows + 5 * $tier_rows) + ($band_rows * $core_width + $tier_rows * $tier_free) / 50.0}]
  set area [expr {$cell_area + $macro_area + $taps * $tap_area}]
}
set core_height [snap [expr {$area / $utilization / $core_width}] $row_height]

# The specification's die-area goal is 58,800 um2, set at 54% on the frozen
# RTL. Sized at 54% on the RTL with the five later changes the die came to
# 58,930 um2 (run pfc_port-28), so the core keeps the tallest height inside
# the goal and the starting utilization rises a little above 54%.
set die_area_goal 58800.0
set height_goal [expr {floor(($die_area_goal / ($core_width + 2 * $margin_x) - $margin_y - $margin_south)
                             / $row_height + 1e-9) * $row_height}]
if {$core_height > $height_goal} {
  puts [format "Floorplan: core height %.3f um held at %.3f um by the die-area goal" $core_height $height_goal]
  set core_height $height_goal
}

# bands
# The south tier stands on the core's south edge, so the MAC-side units share
# the middle band with the rest of the logic and talk to it without crossing
# a tier. Only the south pins cross that tier, straight up on M5 over the
# macros. The north band stays, because the fabric beats and the top's ports
# leave their registers there with little time to spare.
set spare [expr {$core_height - 2 * $tier_height}]
set north_band [snap 20.0 $row_height]
set middle_band [expr {$spare - $north_band}]
if {$middle_band < 50.0} {
  puts "Error: core height $core_height leaves $middle_band um for the middle band"
  exit 1
}

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + $margin_y + $margin_south}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_south [expr {$margin_x + $core_width}] [expr {$margin_south + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
        $cell_area $macro_area $core_width $core_height]
puts [format "Floorplan: bands middle %.2f north %.2f um" $middle_band $north_band]

# macro placement
# Both tiers face their read pins to the middle band, so the south tier is
# flipped about x. The low half is mirrored to put its pins on the east edge.
set south_y $margin_south
set north_y [expr {$south_y + $tier_height + $middle_band}]
set bank_x [expr {$margin_x + $link_width + $link_channel}]
set channels {}
for {set bank 0} {$bank < 8} {incr bank} {
  set column [expr {$bank % 4}]
  set low_x [expr {$bank_x + $column * (2 * $data_width + $bank_channel)}]
  set high_x [expr {$low_x + $data_width + $bank_channel}]
  if {$bank < 4} {
    set y $south_y
    set low_orient R180
    set high_orient MX
  } else {
    set y $north_y
    set low_orient MY
    set high_orient R0
  }
  place_macro -macro_name [[dict get $banks $bank,low] getName] -location [list $low_x $y] \
    -orientation $low_orient
  place_macro -macro_name [[dict get $banks $bank,high] getName] -location [list $high_x $y] \
    -orientation $high_orient
  if {$bank < 4} {
    lappend channels [list [expr {$low_x + $data_width}] $high_x]
  }
}
# The link macros stand two rows apart: abutted, the router's access to the
# first macro's last pin at the shared edge broke the M4 spacing to the
# second macro's blockage (run pfc_port-20).
set link_gap [expr {2 * $row_height}]
set link_y $south_y
foreach link $links {
  place_macro -macro_name [$link getName] -location [list $margin_x $link_y] -orientation R180
  set link_y [expr {$link_y + $tier_height / 2 + $link_gap}]
}
lappend channels [list [expr {$margin_x + $link_width}] $bank_x]
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
check_macros

# channel blockages
# Global placement would fill the channels between the macros and leave the
# routes at their mouths overflowing. Soft blockages keep it out and still
# let repair put buffers there.
foreach channel $channels {
  lassign $channel left right
  foreach y [list $south_y $north_y] {
    set blockage [odb::dbBlockage_create $block [um $left] [um $y] [um $right] [um [expr {$y + $tier_height}]]]
    $blockage setSoft
  }
}

# pins
# The MAC receive side takes the west part of the south edge and the pause
# requests the east part. On the north edge the clock sits at the centre with
# the fabric beats around it, the register bus to the west and the scheduler
# ports and scan to the east. Each group is spread evenly over its stretch on
# M5 tracks, buses in bit order.
set m5_pitch 0.048
set m5_offset 0.012
proc ports {patterns} {
  return [lsort -dictionary [lmap pin [get_ports $patterns] {get_name $pin}]]
}

proc spread_pins {names edge from to} {
  set left [expr {$::margin_x + $from * $::core_width}]
  set right [expr {$::margin_x + $to * $::core_width}]
  set tracks {}
  for {set x [expr {$::m5_offset + ceil(($left - $::m5_offset) / $::m5_pitch) * $::m5_pitch}]} {$x < $right} \
      {set x [expr {$x + $::m5_pitch}]} {
    if {$edge eq "south" && ![over_south_macro $x]} {
      continue
    }
    lappend tracks $x
  }
  set step [expr {[llength $tracks] / double([llength $names])}]
  if {$step < 2} {
    puts "Error: [llength $names] pins do not fit between $from and $to of the $edge edge"
    exit 1
  }
  set y [expr {$edge eq "north" ? $::die_height : 0.0}]
  set i 0
  foreach name $names {
    set x [lindex $tracks [expr {int(($i + 0.5) * $step)}]]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.288} \
      -force_to_die_boundary
    incr i
  }
}

# A south pin's wire climbs straight over the south tier on M5, because M2 and
# M4 are blocked over the macros and a jog has nowhere to go. Its track must
# therefore lie over a macro, clear of the channels and of the grid's M5
# straps (a VDD and VSS pair every 5.4 um), with the global router's GCell
# on either side of them. The router lost every track in a column where the
# pause pins stood about 3 to the um, so both groups share the south edge
# evenly by macro width, about 2 pins to the um.
set south_macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] && [[$inst getBBox] yMin] == [um $south_y]} {
    set box [$inst getBBox]
    lappend south_macros [list [expr {[$box xMin] / $dbu + 0.3}] [expr {[$box xMax] / $dbu - 0.3}]]
  }
}
proc over_south_macro {x} {
  set strap [expr {fmod($x - $::margin_x - 0.3, 5.4)}]
  if {$strap > -0.2 && $strap < 0.75 || $strap > 5.2} {
    return 0
  }
  foreach range $::south_macros {
    if {$x >= [lindex $range 0] && $x <= [lindex $range 1]} {
      return 1
    }
  }
  return 0
}

set fabric [ports fab_tx_*]
set half [expr {[llength $fabric] / 2}]
spread_pins [ports mac_rx_*] south 0.0 0.52
spread_pins [ports pause_req_*] south 0.52 1.0
spread_pins [ports {reg_* quanta_tick irq rst_n}] north 0.02 0.30
spread_pins [lrange $fabric 0 [expr {$half - 1}]] north 0.31 0.49
spread_pins clk north 0.49 0.51
spread_pins [lrange $fabric $half end] north 0.51 0.69
spread_pins [ports {deq_* qstat_*}] north 0.70 0.92
spread_pins [ports scan_*] north 0.93 0.99

set loose 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "Error: port [$bterm getName] has no place on the edge"
    incr loose
  }
}
if {$loose > 0} {
  exit 1
}

# taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 1.08 -halo_width_y 0.54

# utilization as OpenROAD counts it
report_design_area
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set placed_area [expr {$placed_area + $area}]
}
puts [format "Floorplan: utilization with scan flops, taps and macros %.1f%%" \
        [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

check_constraints
write_stage
