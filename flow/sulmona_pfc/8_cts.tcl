# Top clock tree: core_clk trunk, leaf trees and post-tree repair

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/sulmona_pfc/partition_views.tcl

# the clock cells' threshold voltage, from the technology set-up
set clock_tag [lindex [split [lindex $clock_cells 0] _] end]

set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(STAGE_REPORTS)
set summary [open $reports/cts_summary.txt w]
fconfigure $summary -buffering line

proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc centre_x {box} {
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# strip rows, above the partition row
set row_y0 [lindex [lsort -real [lmap inst [$block getInsts] {
  expr {[$inst isBlock] ? [um [[$inst getBBox] yMin]] : 1e9}}]] 0]
set strip_y0 [lindex [lsort -real [lmap row [$block getRows] {
  expr {[um [[$row getBBox] yMin]] > $row_y0 ? [um [[$row getBBox] yMin]] : 1e9}}]] 0]
set strip_y1 [um [lindex [lsort -integer [lmap row [$block getRows] {[$row getBBox] yMax}]] end]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# clock sinks by query
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_x [centre_x [[lindex [$clock_port getBPins] 0] getBBox]]
set partition_pins {}
set gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst isBlock]} {
    lappend partition_pins [list [centre_x [$iterm getBBox]] $iterm]
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $iterm
  }
}
set partition_pins [lsort -real -index 0 $partition_pins]
if {[llength $partition_pins] != 8 || [llength $gates] != 1} {
  puts "Error: core_clk reaches [llength $partition_pins] partitions and [llength $gates] clock gates, not 8 and 1"
  exit 1
}
set gate [lindex $gates 0]
set gated_net [[[$gate getInst] findITerm GCLK] getNet]

# Trunk geometry
# A balanced binary tree along the strip's south edge. The leaves stand over
# the partitions' clock pins, and each level up branches halfway between
# the two below, which puts the branch points about 110, 220 and 440 um
# from the centre. Detailed placement reserved four rows at each of these
# sites and one under the clk pin.
set levels [list [lmap pin $partition_pins {lindex $pin 0}]]
while {[llength [lindex $levels end]] > 1} {
  lappend levels [lmap {west east} [lindex $levels end] {expr {($west + $east) / 2}}]
}
set centre [lindex $levels end 0]
if {abs($centre - $port_x) > 1.0} {
  puts [format "Error: the trunk centre at %.3f um is not under the clk pin at %.3f um" $centre $port_x]
  exit 1
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [um [$box yMin]] >= $strip_y0 - 0.01} {
    odb::dbBlockage_destroy $blockage
  }
}

set trunk_cells {}
proc trunk_buffer {name master input x row} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $master $name]
  # A net named as its driver makes the netlist declare one name twice,
  # which the scan flush's simulator refuses.
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] [ord::microns_to_dbu $row]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  return $net
}

# Trunk buffers
# The root sits under the clk pin and drives the centre buffer at the
# strip's south edge. Each partition gets a leaf buffer of its own, and the
# top's registers over it hang on a tap buffer beside the leaf, so both see
# the same trunk.
# Trunk rows
# Along the strip the binary tree runs up to three of its nets side by side
# (the centre's, a second level's and a first level's), and one GCell row
# holds about eight M6 tracks, against five for each wide wire. With every
# level buffer on one row, which a pair of M6 straps also crossed, the
# router found no room, took the rule off every trunk net and routed them
# at normal width (runs sulmona_pfc-07 and -09, design review C18). So each
# level drives its wires along a GCell row of its own, clear of the straps:
# leaves and taps on the site's third and fourth rows, the first level's
# buffers two rows up, and the centre and the second level two rows higher.
set strap_spans {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend strap_spans [list [um [$box yMin]] [um [$box yMax]]]
      }
    }
  }
}
proc strap_clearance {y0 y1} {
  set clearance 1e9
  foreach span $::strap_spans {
    lassign $span s0 s1
    set gap [expr {$s0 >= $y1 ? $s0 - $y1 : ($s1 <= $y0 ? $y0 - $s1 : 0.0)}]
    set clearance [expr {min($clearance, $gap)}]
  }
  return $clearance
}
set leaf_row [expr {$strip_y0 + 2 * $row_height}]
set tap_row [expr {$strip_y0 + 3 * $row_height}]
set first_row [expr {$strip_y0 + 4 * $row_height}]
set band_row [expr {$strip_y0 + 6 * $row_height}]
foreach y [list $leaf_row $tap_row $first_row $band_row] {
  set clearance [strap_clearance $y [expr {$y + $row_height}]]
  if {$clearance <= 0.0} {
    puts [format "Error: the trunk row at %.2f um lies on an M6 strap" $y]
    exit 1
  }
}
puts $summary [format "trunk rows           leaves %.2f, taps %.2f, first level %.2f, centre and second level %.2f um" \
  $leaf_row $tap_row $first_row $band_row]
set root_net [trunk_buffer clock_root BUFx16f_ASAP7_75t_$clock_tag $clock_net $port_x [expr {$strip_y1 - 2 * $row_height}]]
set trunk_nets [list $root_net]
set level_nets [list [trunk_buffer clock_centre BUFx24_ASAP7_75t_$clock_tag $root_net $centre $band_row]]
lappend trunk_nets {*}$level_nets
set branch_masters [list BUFx16f_ASAP7_75t_$clock_tag BUFx24_ASAP7_75t_$clock_tag]
for {set level [expr {[llength $levels] - 2}]} {$level >= 1} {incr level -1} {
  set nets {}
  set i 0
  foreach x [lindex $levels $level] {
    lappend nets [trunk_buffer clock_branch_${level}_$i [lindex $branch_masters [expr {$level - 1}]] \
                    [lindex $level_nets [expr {$i / 2}]] $x [expr {$level == 1 ? $first_row : $band_row}]]
    incr i
  }
  set level_nets $nets
  lappend trunk_nets {*}$nets
}
set leaf_nets {}
set tap_nets {}
set k 0
foreach x [lindex $levels 0] {
  set parent [lindex $level_nets [expr {$k / 2}]]
  lappend leaf_nets [trunk_buffer clock_leaf_$k BUFx24_ASAP7_75t_$clock_tag $parent $x $leaf_row]
  lappend tap_nets [trunk_buffer clock_tap_$k BUFx16f_ASAP7_75t_$clock_tag $parent $x $tap_row]
  incr k
}

# Trunk repeaters
# Each run from a trunk buffer to the next level is cut into pieces of at
# most 240 um by repeaters, one on each 440 um run, so every path from the
# centre passes the same number. The router took the wide-wire rule off all
# seven trunk nets in runs sulmona_pfc-07 and -09, and a 440 um run at
# normal width had 272 ps of wire delay and an 818 ps slew (design review
# C18); a 240 um piece keeps its slew within the clock limit even at normal
# width. Cut at 120 um (run sulmona_pfc-09), the trunk passed nine stages of
# about 55 ps each at extraction, most of it the buffers' own delay, and
# core_clk's insertion came to 739 ps against 595 (design review C21).
set repeaters 0
proc repeat_run {net sink driver_x sink_x y} {
  set distance [expr {abs($sink_x - $driver_x)}]
  set count [expr {int(ceil($distance / 240.0)) - 1}]
  set current $net
  for {set k 1} {$k <= $count} {incr k} {
    set x [expr {$driver_x + ($sink_x - $driver_x) * $k / double($count + 1)}]
    set name clock_repeater_$::repeaters
    incr ::repeaters
    insert_buffer -net [get_nets [$current getName]] -load_pins [get_pins [$sink getName]/A] \
      -buffer_cell BUFx16f_ASAP7_75t_$::clock_tag -location [list $x $y] -buffer_name $name -net_name ${name}_net
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match ${name}* [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      puts "Error: [llength $found] instances named $name after its insertion"
      exit 1
    }
    set repeater [lindex $found 0]
    lappend ::trunk_cells $repeater
    set current [[$repeater findITerm Y] getNet]
    $current setSigType CLOCK
    lappend ::trunk_nets $current
  }
}
foreach net [lrange $trunk_nets 1 end] {
  set driver [[$net getFirstOutput] getInst]
  set driver_x [centre_x [$driver getBBox]]
  set y [um [lindex [$driver getLocation] 1]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    repeat_run $net $sink $driver_x [centre_x [$sink getBBox]] $y
  }
}
puts $summary "trunk repeaters      $repeaters"

# sinks onto the trunk
# The control-clock gate stands at the strip's west end and takes the place
# of a tap on the west branch, so the control-domain registers sit one gate
# and one leaf tree below the trunk, as the core registers do.
set leaf_x [lindex $levels 0]
set tap_registers [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[lsearch -exact $trunk_cells $inst] >= 0} {
    continue
  }
  set x [centre_x [$inst getBBox]]
  set nearest 0
  for {set k 1} {$k < 8} {incr k} {
    if {abs([lindex $leaf_x $k] - $x) < abs([lindex $leaf_x $nearest] - $x)} {
      set nearest $k
    }
  }
  $iterm disconnect
  if {[$inst isBlock]} {
    $iterm connect [lindex $leaf_nets $nearest]
  } elseif {$iterm eq $gate} {
    if {$x > $port_x} {
      puts "Error: the control-clock gate [$inst getName] is not on the west branch"
      exit 1
    }
    $iterm connect [[[$block findInst clock_tap_0] findITerm A] getNet]
  } else {
    $iterm connect [lindex $tap_nets $nearest]
    dict lappend tap_registers clock_tap_$nearest [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
}
if {[llength [$clock_net getITerms]] != 1} {
  puts "Error: the clk net still drives [llength [$clock_net getITerms]] pins"
  exit 1
}
foreach net $leaf_nets {
  if {[llength [$net getITerms]] != 2} {
    puts "Error: [$net getName] does not drive exactly one partition"
    exit 1
  }
}

global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# Trunk wires
# The trunk runs on M6 along the strip and drops on M7, at three times the
# normal width and twice the spacing. At five times the width the router
# found no room for the trunk's parallel runs and took the rule off every
# trunk net (design review C18). At twice the width the wire ends broke the
# rule that an M6 or M7 width may not be an even multiple of the minimum
# (M6.W.3 in the kit's deck, 30 times in run sulmona_pfc-09).
create_ndr -name clock_trunk -width {M6:M7 0.096} -spacing {M6:M7 0.064}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "Clock: trunk of [llength $trunk_cells] buffers, [llength $trunk_nets] nets on the clock_trunk rule"

set trunk_net_names [lmap net [concat $trunk_nets $leaf_nets] {$net getName}]

# leaf trees
# The trunk masters stay out of the tree's buffer list, or the tree builder
# takes the tap nets as built already (CTS-0105).
set tree_buffers [lsearch -all -inline -regexp $clock_cells {^BUFx([4-9]|1[0-2])f?_}]
clock_tree_synthesis -clk_nets [lmap net [concat $tap_nets [list $gated_net]] {$net getName}] \
  -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_$clock_tag -sink_clustering_enable \
  -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# long leaf nets
# Unrepaired, one leaf net of run sulmona_pfc-09 reached its 12 registers
# with a 205 ps slew against the clock limit of 60 ps, and the tree builder's
# own repair still left a 180 um leaf net to two registers at the next
# partition's edge, 141 ps at TT (sign-off run sulmona_pfc-10). So sinks more
# than 80 um from their driver get a buffer of their own beside them. The
# builder's repair and repair_clock_nets stop on the trunk's held nets
# (RSZ-3006), so they cannot be run here.
set leaf_repeaters 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [lsearch -exact $trunk_net_names [$net getName]] >= 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 80 * $dbu} {
      lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {![llength $far]} {
    continue
  }
  set name clock_leaf_repeater_$leaf_repeaters
  incr leaf_repeaters
  # The timer names pins without the database's escapes. The loop variable
  # is not $name: in run sulmona_pfc-13 it overwrote the buffer's name, so
  # the six repeaters were named after a register's clock pin, their nets
  # were not marked as clock nets, and no SPEF reader matched those names.
  set far_names [lmap pin_name $far {string map {\\ {}} $pin_name}]
  set far_pins {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[lsearch -exact $far_names [get_full_name $pin]] >= 0} {
      lappend far_pins $pin
    }
  }
  if {[llength $far_pins] != [llength $far]} {
    puts "Error: [llength $far_pins] of the [llength $far] far sinks of [$net getName] found by the timer: $far"
    exit 1
  }
  insert_buffer -net [get_nets [$net getName]] -load_pins $far_pins \
    -buffer_cell BUFx8_ASAP7_75t_$clock_tag \
    -location [list [expr {$sum_x / [llength $far] / double($dbu)}] [expr {$sum_y / [llength $far] / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net
  foreach inst [$block getInsts] {
    if {[string match ${name}* [$inst getName]]} {
      [[$inst findITerm Y] getNet] setSigType CLOCK
    }
  }
}
puts $summary "leaf repeaters       $leaf_repeaters"
estimate_parasitics -placement

# leaf slew
# Sign-off holds every register clock pin to 60 ps of slew at TT, and two
# register-pipe leaves of sulmona_pfc-12 came to 64.3 ps extracted. The
# driver of each leaf net whose register clock pins read more than 60 ps at
# SS on the estimate goes up one size a round, three rounds at most, ahead
# of the balance below, which then counts the faster leaves.
set leaf_ladder {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
proc leaf_sink_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] ne "input" || ![string match */CLK [get_full_name $pin]]} {
      continue
    }
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}
set leaf_upsized 0
set leaf_worst 0.0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set swapped 0
  set leaf_worst 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [lsearch -exact $trunk_net_names [$net getName]] >= 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set slew [leaf_sink_slew $net]
    set leaf_worst [expr {max($leaf_worst, $slew)}]
    if {$slew <= 60.0} {
      continue
    }
    set inst [$driver getInst]
    set at [lsearch -exact $leaf_ladder [lindex [split [[$inst getMaster] getName] _] 0]]
    if {$at < 0 || $at == [llength $leaf_ladder] - 1} {
      puts $summary [format "leaf %s: %.1f ps at its registers, driver %s not sized up" \
        [$net getName] $slew [[$inst getMaster] getName]]
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $leaf_ladder [expr {$at + 1}]]_ASAP7_75t_$clock_tag]
    incr swapped
  }
  if {$round == 0 && $leaf_worst < 1.0} {
    puts "Error: the worst leaf slew reads [format %g $leaf_worst]; the timer's unit is not ps"
    exit 1
  }
  incr leaf_upsized $swapped
  if {$swapped == 0} {
    break
  }
  detailed_placement
}
estimate_parasitics -placement
puts $summary [format "leaf drivers sized up %d; worst register clock slew at slow %.1f ps before the last round" \
  $leaf_upsized $leaf_worst]

# register arrivals by clock, ps, without the partitions, by pin name
# without escapes, since the database and the timer escape differently
proc register_arrivals {clock corner} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} {
    puts "Error: no register arrival for $clock"
    exit 1
  }
  set times [dict create]
  dict for {pin corners} [dict get $all $clock] {
    dict set times [string map {\\ ""} [sta::get_full_name $pin]] [expr {1e12 * [dict get $corners $corner]}]
  }
  return $times
}

# arrival at the partitions' clock pins, ps
proc partition_arrivals {corner} {
  sta::worst_slack_cmd max
  set times {}
  for {set k 0} {$k < 8} {incr k} {
    set vertex [lindex [[sta::find_pin u_port$k/clk] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $arrivals core_clk $corner]} {
      puts "Error: no $corner clock arrival at u_port$k/clk"
      exit 1
    }
    lappend times [expr {1e12 * [dict get $arrivals core_clk $corner]}]
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Mean register arrival of each branch at the slow corner, ps: each tap's
# registers, the control-clock gate's registers, and the partitions' registers
# as their clock pins plus the partition's mean insertion delay. The mean of
# the view's earliest and latest clock pin read 380 ps at slow on the views
# of pfc_port-20, whose latest were its SRAMs (design review C20), and the
# top padded its own registers to 750 ps against it (run sulmona_pfc-09).
proc branch_arrivals {} {
  set core [register_arrivals core_clk slow]
  set means [dict create]
  dict for {tap pins} $::tap_registers {
    dict set means $tap [mean [lmap pin $pins {dict get $core $pin}]]
  }
  dict set means control [mean [dict values [register_arrivals ctrl_clk slow]]]
  dict set means partitions [expr {[mean [partition_arrivals slow]] + [partition_mean_insertion slow]}]
  return $means
}

# One buffer ahead of each pin, next to its cell
set padding 0
proc pad_pins {iterms} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  foreach iterm $iterms {
    set name clock_delay_$::padding
    incr ::padding
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set input [$iterm getNet]
    $iterm disconnect
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $iterm connect $net
    set location [[$iterm getInst] getLocation]
    $inst setLocation [lindex $location 0] [expr {[lindex $location 1] + 3 * 270}]
    $inst setPlacementStatus PLACED
    lappend ::trunk_cells $inst
  }
}

# Balance
# The leaf trees differ in depth with their register counts, and the
# partitions' registers sit the view's insertion delay below their clock
# pins. Every branch that is early gets buffers ahead of its trunk cell (the
# tap, the control-clock gate, or all eight leaf buffers) until it is within
# half a stage of the latest branch. One stage on the earliest branch
# measures the step first, and a second pass corrects branches whose stages
# are slower or faster than that one.
set branch_pins [dict create control [list $gate] \
  partitions [lmap net $leaf_nets {[[$net getFirstOutput] getInst] findITerm A}]]
foreach tap [dict keys $tap_registers] {
  dict set branch_pins $tap [list [[$block findInst $tap] findITerm A]]
}
set view_delay [partition_insertion slow]
puts $summary [format "partition view insertion delay at slow: min %.1f max %.1f ps, register mean %.1f ps" \
  {*}$view_delay [partition_mean_insertion slow]]
set before [branch_arrivals]
set earliest [lindex [lsort -real -stride 2 -index 1 $before] 0]
pad_pins [dict get $branch_pins $earliest]
global_connect
estimate_parasitics -placement
set stages [dict create]
foreach branch [dict keys $branch_pins] {
  dict set stages $branch [expr {$branch eq $earliest}]
}
set after [branch_arrivals]
set step [expr {[dict get $after $earliest] - [dict get $before $earliest]}]
if {$step < 5.0} {
  puts "Error: a padding stage moved $earliest by [format %.1f $step] ps only"
  exit 1
}
for {set pass 0} {$pass < 2} {incr pass} {
  set latest [tcl::mathfunc::max {*}[dict values $after]]
  dict for {branch arrival} $after {
    set count [expr {min(14 - [dict get $stages $branch], round(($latest - $arrival) / $step))}]
    for {set i 0} {$i < $count} {incr i} {
      pad_pins [dict get $branch_pins $branch]
    }
    dict incr stages $branch $count
  }
  estimate_parasitics -placement
  set after [branch_arrivals]
}
global_connect
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# The trunk keeps the repeaters placed above. In run sulmona_pfc-10 the tree
# builder's wire repair and the later repairs' long-wire buffering put three
# more buffers on its runs, so the partitions' pins saw nine stages, not six.
foreach name $trunk_net_names {
  [$block findNet $name] setDoNotTouch 1
}
estimate_parasitics -placement
set balanced [branch_arrivals]
puts $summary [format "padding stage %.1f ps; branch arrival at slow, ps, before and after padding:" $step]
dict for {branch arrival} $balanced {
  puts $summary [format "  %-12s %6.1f %6.1f  %2d stages" $branch [dict get $before $branch] $arrival \
    [dict get $stages $branch]]
}

# tree figures
foreach corner $corners {
  foreach clock {core_clk ctrl_clk} {
    set times [dict values [register_arrivals $clock $corner]]
    puts $summary [format "%-8s %-4s insertion delay: min %6.1f mean %6.1f max %6.1f ps, skew %5.1f ps, %d registers" \
      $clock $corner [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [llength $times]]
  }
  set times [partition_arrivals $corner]
  set view [partition_mean_insertion $corner]
  puts $summary [format "partition clock pins at %s: min %6.1f mean %6.1f max %6.1f ps, registers about %6.1f ps" \
    $corner [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times] [expr {[mean $times] + $view}]]
}
set clock_buffers 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    incr clock_buffers
  }
}
puts $summary "clock buffers        $clock_buffers, of which [llength $trunk_cells] in the trunk"

# Port budgets count from the mean register arrival, which the SDC finds only
# once the tree stands.
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slack $summary "tree"

# repair
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin(cts)
detailed_placement
estimate_parasitics -placement
set before [hold_buffer_count]
repair_hold_top $hold_margin
detailed_placement
puts $summary "hold buffers         [expr {[hold_buffer_count] - $before}]"
estimate_parasitics -placement
report_slack $summary "repaired"
close $summary

set paths $reports/cts_paths.rpt
close [open $paths w]
foreach corner $corners {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} \
    -scenes $corner >> $paths
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -scenes $corner >> $paths
}

check_placement -verbose
check_macros
check_supply_pins
check_grid
check_constraints
write_stage
