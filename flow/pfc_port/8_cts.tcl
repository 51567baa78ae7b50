# Port partition clock tree and post-tree repair

source $::env(FLOW_DIR)/common/stage.tcl

# the clock cells' threshold voltage, from the technology set-up
set clock_tag [lindex [split [lindex $clock_cells 0] _] end]

set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(STAGE_REPORTS)

# The global-route stage takes the tree's double-spacing rules off before it
# routes, so the tree is estimated at normal spacing on M5, which carries its
# long runs. With the double-spacing estimate, a net that crossed the north
# tier to ten leaf buffers was routed at 369 um and delayed its leaves by
# 295 ps at FF, and hold at global route fell to -266 ps (run pfc_port-16).
set_wire_rc -clock -layer M5
set summary [open $reports/cts_summary.txt w]
fconfigure $summary -buffering line

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, balanced
# apart from the registers. They get a branch of their own once the register
# tree stands.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "Error: macro [$inst getName] has no clock pin on a net"
      exit 1
    }
    lappend sram_pins $iterm
    $iterm disconnect
  }
}

# boundary registers off the tree
# Port budgets count from the registers' mean clock arrival, and the registers
# beside the north pins sit farthest from the root, where the tree arrives
# about 70 ps late. That eats the fabric beats' 140 ps inside the partition
# and breaks hold from the top's inputs. The registers that launch to an
# output or capture from an input (scan and reset aside) therefore get
# branches of their own, hung early enough on the finished tree.
set quiet_inputs {clk rst_n scan_en scan_in*}
set inputs {}
foreach port [get_ports -filter {direction == input} *] {
  set quiet 0
  foreach pattern $quiet_inputs {
    if {[string match $pattern [get_name $port]]} {
      set quiet 1
    }
  }
  if {!$quiet} {
    lappend inputs $port
  }
}
set boundary_pins {}
foreach path [find_timing_paths -to [get_ports -filter {direction == output} *] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1] {
  lappend boundary_pins [get_property $path startpoint]
}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend boundary_pins [get_property $path endpoint]
}
set boundary_insts [dict create]
foreach pin $boundary_pins {
  if {![catch {get_cells -quiet -of_objects $pin} cell] && [llength $cell] == 1} {
    dict set boundary_insts [sta::sta_to_db_inst $cell] 1
  }
}
set boundary_clocks {}
foreach inst [dict keys $boundary_insts] {
  if {[$inst isBlock]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  lappend boundary_clocks $iterm
  $iterm disconnect
}
puts $summary "boundary registers   [llength $boundary_clocks]"

# clock root
# The clock enters at the middle of the north edge, over a north-tier macro,
# and reaches a root buffer in the middle band, so the farthest register is
# about half the partition's height from the root. Straight down over the
# macro, M5 is shared with the grid's straps and the tier's other crossings,
# and the global router took the clock round the macro on M2 and M3 at about
# four times its length, 280 ps later than estimated (run pfc_port-19). The
# clock therefore crosses the tier in the nearest bank channel, between
# buffers at the channel's two mouths.
set bands [macro_bands]
set core [$block getCoreArea]
set clock_port [$block findBTerm clk]
set port_box [$clock_port getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set root_y [expr {([dict get $bands middle_bottom] + [dict get $bands middle_top]) / 2.0 / $dbu}]

set north_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] && [[$inst getBBox] yMin] >= [dict get $bands middle_top]} {
    lappend north_boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set north_boxes [lsort -integer -index 0 $north_boxes]
set channel_x ""
for {set k 1} {$k < [llength $north_boxes]} {incr k} {
  set left [lindex $north_boxes [expr {$k - 1}] 1]
  set right [lindex $north_boxes $k 0]
  if {$right - $left < 5 * $dbu} {
    continue
  }
  set x [expr {($left + $right) / 2.0 / $dbu}]
  if {$channel_x eq "" || abs($x - $root_x) < abs($channel_x - $root_x)} {
    set channel_x $x
  }
}
if {$channel_x eq ""} {
  puts "Error: no channel through the north tier"
  exit 1
}

# Nets take other names than their drivers here and below: with one name for
# both, the netlist declared it twice, which the scan flush's simulator
# refused, and the SPEF reader took the net's nodes for the driver's pins
# (run pfc_port-17). insert_buffer appends a number to the names given.
proc chain_buffer {net name x y} {
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx24_ASAP7_75t_$::clock_tag \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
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
  return [lindex $found 0]
}
set row_box [[lindex [$block getRows] 0] getBBox]
set row [expr {[$row_box yMax] - [$row_box yMin]}]
set tier_north [chain_buffer [$clock_port getNet] clock_tier_north $channel_x \
  [expr {double([dict get $bands north_bottom] + $row) / $dbu}]]
set tier_north_net [[$tier_north findITerm Y] getNet]
set tier_middle [chain_buffer $tier_north_net clock_tier_middle $channel_x \
  [expr {double([dict get $bands middle_top] - 2 * $row) / $dbu}]]
# The crossing's south mouth is the root of the middle band's and the south
# tier's trees. A root buffer of its own in the middle of the band added a
# stage to those registers, which were the latest (334 ps at slow, the other
# regions padded to them), and the top's insertion budget counts it
# (run pfc_port-20, top run sulmona_pfc-08).
set root $tier_middle
set root_net [[$tier_middle findITerm Y] getNet]
legalize
puts $summary [format "tier crossing        channel at %.1f um, clock pin at %.1f um" $channel_x $root_x]

# register trees, one per band and tier
# One tree over the whole core put some of its levels in the north band,
# feeding leaves in the middle band across the north tier, and routed such a
# net came out up to 200 ps from its estimate (run pfc_port-18, design review
# C15). So each band and each tier (the logic between its macros) gets a tree
# of its own from a root of its own. The north band's root hangs on the
# clock pin's net and the others on the crossing's south mouth, and their feeds
# are balanced once the trees stand. With the north root behind the crossing's
# north mouth, the middle band needed three delay stages to meet the north
# band, 60 ps more insertion for most registers. The roots are left out of the
# tree's buffer list, or the tree builder takes their nets as built already
# (CTS-0105).
proc region_of {y} {
  upvar #0 bands bands
  if {$y < [dict get $bands middle_bottom]} {
    return south_tier
  } elseif {$y < [dict get $bands middle_top]} {
    return middle
  } elseif {$y < [dict get $bands north_bottom]} {
    return north_tier
  }
  return north
}
set region_sinks [dict create]
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  dict lappend region_sinks [region_of $y] $iterm
}
set region_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_$clock_tag]
set region_roots [dict create]
dict for {region iterms} $region_sinks {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  if {$region eq "north"} {
    set x [expr {round($root_x * $dbu)}]
  }
  set buffer [odb::dbInst_create $block $region_master clock_root_$region]
  set net [odb::dbNet_create $block clock_${region}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [expr {$region eq "north" ? [$clock_port getNet] : $root_net}]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set region_roots $region $buffer
  puts $summary [format "region %-10s %5d sinks, root at %.1f %.1f um" $region [llength $iterms] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# feeds of distant roots
# The crossing's south mouth drove the middle band's root, 30 um away, and
# the north tier's, about 100 um away at the core's west edge, on one net.
# Routed, that net came to 41 fF, and the middle band's root, which clocks
# two thirds of the registers, took 87 ps from the mouth against 38 ps at
# the estimate; the middle band's registers were then clocked 72 ps later
# than estimated and the north band's 6 ps (run pfc_port-21, extracted). A
# root more than 40 um from the mouth therefore gets a buffer of its own
# beside the mouth, so that its long run loads only that buffer.
lassign [$tier_middle getLocation] mouth_x mouth_y
dict for {region buffer} $region_roots {
  if {[[$buffer findITerm A] getNet] ne $root_net} {
    continue
  }
  lassign [$buffer getLocation] x y
  if {abs($x - $mouth_x) + abs($y - $mouth_y) <= 40 * $dbu} {
    continue
  }
  insert_buffer -net [get_nets [$root_net getName]] -load_pins [get_pins [$buffer getName]/A] \
    -buffer_cell BUFx24_ASAP7_75t_$clock_tag \
    -location [list [expr {$channel_x - 4.0}] [expr {double($mouth_y - 2 * $row) / $dbu}]] \
    -buffer_name clock_feed_$region -net_name clock_feed_${region}_net
  puts $summary [format "region %-10s fed through a buffer of its own at the crossing's south mouth" $region]
}
global_connect
legalize

set tree_buffers [lsearch -all -inline -regexp $clock_cells {^BUFx([4-9]|1[0-9])}]
clock_tree_synthesis -clk_nets [lmap buffer [dict values $region_roots] {[[$buffer findITerm Y] getNet] getName}] \
  -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_$clock_tag -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets -max_wire_length 120
legalize

# register arrival at the slow corner, ps
proc register_arrivals {{corner slow}} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set times {}
  dict for {pin corners} $pins {
    lappend times [expr {1e12 * [dict get $corners $corner]}]
  }
  return $times
}

proc pin_arrival {pin {corner slow}} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise]
  if {![dict exists $arrivals core_clk $corner]} {
    puts "Error: no $corner-corner clock arrival at $pin ($arrivals)"
    exit 1
  }
  return [expr {1e12 * [dict get $arrivals core_clk $corner]}]
}


# region feeds
# Each region's registers should arrive at the latest region's mean. A BUFx4
# stage in a feed adds about 23 ps at slow, more than twice the 10 ps that a
# round-by-round loop allowed, so the regions overshot the latest one in turn
# and each was padded again (17 stages, run pfc_port-22). Each early region's
# stage count is now set at once from the delay of its first stage.
proc region_means {} {
  upvar #0 region_roots region_roots
  set means [dict create]
  lassign [::clock_arrival::measure core_clk] name pins
  set sums [dict create]
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    lassign [$inst getLocation] x y
    dict lappend sums [region_of $y] [expr {1e12 * [dict get $corners slow]}]
  }
  dict for {region times} $sums {
    dict set means $region [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

proc add_region_stage {region} {
  upvar #0 region_roots region_roots region_stages region_stages
  set buffer [dict get $region_roots $region]
  set feed [[$buffer findITerm A] getNet]
  insert_buffer -net [get_nets [$feed getName]] -buffer_cell BUFx4_ASAP7_75t_L \
    -load_pins [get_pins [$buffer getName]/A] -buffer_name region_delay_$region_stages \
    -net_name region_delay_net_$region_stages
  incr region_stages
}

set region_stages 0
estimate_parasitics -placement
set before [region_means]
set latest [tcl::mathfunc::max {*}[dict values $before]]
set early {}
dict for {region mean} $before {
  if {[dict exists $region_roots $region] && $latest - $mean > 12.0} {
    lappend early $region
    add_region_stage $region
  }
}
if {[llength $early]} {
  legalize
  estimate_parasitics -placement
  set after [region_means]
  foreach region $early {
    set step [expr {[dict get $after $region] - [dict get $before $region]}]
    if {$step <= 1.0} {
      puts "Error: a delay stage moved the $region registers by [format %.1f $step] ps"
      exit 1
    }
    set count [expr {round(($latest - [dict get $before $region]) / $step)}]
    puts $summary [format "region %-10s %.1f ps early, %d stages of %.1f ps" $region \
      [expr {$latest - [dict get $before $region]}] $count $step]
    for {set k 1} {$k < $count} {incr k} {
      add_region_stage $region
    }
  }
  legalize
}
estimate_parasitics -placement
dict for {region mean} [region_means] {
  puts $summary [format "region %-10s register mean at slow %.1f ps" $region $mean]
}
puts $summary "region feed stages   $region_stages"

# boundary branches
# Sign-off holds every register on a port path within 5% of the period
# (58.8 ps) of the mean register arrival, at every corner. The boundary
# registers are grouped by place, at most 16 to a BUFx4, and each group's
# buffer is fed from the nearest tree buffer. The feed then moves up the
# tree, one level a round, while the group arrives more than 10 ps after the
# registers' mean. Long clock nets get their repeaters before any of this is
# measured: in run pfc_port-17 they came after it, the north feed below grew
# faster by them, and its groups arrived up to 220 ps ahead of the mean.
set tree {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    lappend tree $inst
  }
}
set region_roots_by_name [dict create [$root getName] 1]
dict for {region buffer} $region_roots {
  dict set region_roots_by_name [$buffer getName] 1
}
# Each tree buffer belongs to the region whose root it hangs from; the feeds'
# repeaters and delay stages belong to none.
set tree_region [dict create]
proc label_tree {net region} {
  upvar #0 tree_region tree_region
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set output [[$iterm getInst] findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    dict set tree_region [[$iterm getInst] getName] $region
    label_tree [$output getNet] $region
  }
}
dict for {region buffer} $region_roots {
  label_tree [[$buffer findITerm Y] getNet] $region
}
set bins [dict create]
foreach iterm $boundary_clocks {
  lassign [[$iterm getInst] getLocation] x y
  dict lappend bins "[expr {$x / (20 * $dbu)}] [expr {$y / (10 * $dbu)}]" $iterm
}
set group_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$clock_tag]
set groups {}
dict for {key iterms} $bins {
  for {set first 0} {$first < [llength $iterms]} {incr first 16} {
    set members [lrange $iterms $first [expr {$first + 15}]]
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set index [llength $groups]
    set buffer [odb::dbInst_create $block $group_master boundary_clock_buffer_$index]
    set net [odb::dbNet_create $block boundary_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $members {
      $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set nearest ""
    set nearest_distance 1e30
    set region [region_of $y]
    foreach inst $tree {
      lassign [$inst getLocation] tx ty
      if {![dict exists $tree_region [$inst getName]] || [dict get $tree_region [$inst getName]] ne $region} {
        continue
      }
      set distance [expr {abs($tx - $x) + abs($ty - $y)}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $inst
      }
    }
    if {$nearest eq ""} {
      puts "Error: no tree buffer in the $region region for boundary group $index"
      exit 1
    }
    [$buffer findITerm A] connect [[$nearest findITerm Y] getNet]
    lappend groups [list $buffer $members]
  }
}
global_connect
legalize
estimate_parasitics -placement
repair_clock_nets -max_wire_length 120
legalize

proc group_arrival {members} {
  set sum 0.0
  foreach iterm $members {
    set sum [expr {$sum + [pin_arrival [[$iterm getInst] getName]/CLK]}]
  }
  return [expr {$sum / [llength $members]}]
}

for {set walk 0} {$walk < 6} {incr walk} {
  estimate_parasitics -placement
  set times [register_arrivals]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set moved 0
  foreach group $groups {
    lassign $group buffer members
    if {[group_arrival $members] <= $mean + 10.0} {
      continue
    }
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    if {[dict exists $region_roots_by_name [[$driver getInst] getName]]} {
      continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    if {$parent eq "NULL" || [$parent getSigType] ne "CLOCK" || [$parent getFirstOutput] eq "NULL"} {
      continue
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $parent
    incr moved
  }
  if {$moved == 0} {
    break
  }
}
# The tree reaches the north band last, so groups there that the walk left
# late take the clock from a driver beside the clock pin instead, whose long
# net gets its repeaters at once. Any group that then comes more than 30 ps
# early gets BUFx4 stages in its feed, one a round. Left to the walk alone,
# a group came 113 ps early in run pfc_port-21.
estimate_parasitics -placement
set times [register_arrivals]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set north_groups {}
foreach group $groups {
  lassign $group buffer members
  lassign [$buffer getLocation] x y
  if {$y > [dict get $bands north_bottom] && [group_arrival $members] > $mean + 10.0} {
    lappend north_groups $group
  }
}
if {[llength $north_groups] > 0} {
  set north_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$clock_tag] north_clock_root]
  set north_net [odb::dbNet_create $block north_clock_net]
  $north_net setSigType CLOCK
  [$north_root findITerm A] connect [$clock_port getNet]
  [$north_root findITerm Y] connect $north_net
  $north_root setLocation [expr {round($root_x * $dbu)}] [expr {[$core yMax] - 2 * 270}]
  $north_root setPlacementStatus PLACED
  foreach group $north_groups {
    set input [[lindex $group 0] findITerm A]
    $input disconnect
    $input connect $north_net
  }
  legalize
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length 120
  legalize
}
set stages 0
for {set round 0} {$round < 10} {incr round} {
  estimate_parasitics -placement
  set times [register_arrivals]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set added 0
  foreach group $groups {
    lassign $group buffer members
    if {[group_arrival $members] >= $mean - 30.0} {
      continue
    }
    set feed [[$buffer findITerm A] getNet]
    insert_buffer -net [get_nets [$feed getName]] -buffer_cell BUFx4_ASAP7_75t_L \
      -load_pins [get_pins [$buffer getName]/A] -buffer_name boundary_delay_$stages
    incr stages
    incr added
  }
  if {$added == 0} {
    break
  }
  legalize
}
puts $summary "north band groups    [llength $north_groups] fed beside the clock pin; $stages delay stages in all groups"

estimate_parasitics -placement
set times [register_arrivals]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set leads [lmap group $groups {expr {$mean - [group_arrival [lindex $group 1]]}}]
puts $summary [format "boundary branches    %d groups after %d walk rounds, lead on the register mean %.1f to %.1f ps" \
  [llength $groups] $walk [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]

# SRAM clock branch
# The macros need 50 ps of hold on every input, also at the fast corner, so
# their clock should lead the registers by about 60 ps there (about twice
# that at the slow corner). Their setup has over 900 ps to spare. The branch
# takes the crossing's channel net (from clock_tier_north to
# clock_tier_middle) at its south mouth through a driver of its own, a stage
# ahead of the register trees' roots, which keep their own levels. The net
# is found from its driver: insert_buffer leaves the loads on the net object
# that it is given and moves the driver, so a net held from before a later
# insertion is that buffer's output by then, where run pfc_port-20 hung the
# branch (design review C20).
# The macros' clock pins sit at the far ends of the tiers, by the partition's
# north and south edges. A buffer at a channel's mouth that drove the two
# pins facing the channel took an 84 um net up the channel, routed at 61 fF
# with a 475 ps slew, and the macros were clocked about 230 ps after the
# registers (run pfc_port-20). So each group of pins facing one channel in
# one tier (or the link macros' column) gets a buffer beside its pins, fed
# by a buffer at the channel's mouth on the middle band's side.
set sram_feed_net [[$tier_north findITerm Y] getNet]
if {[[$sram_feed_net getFirstOutput] getInst] ne $tier_north} {
  puts "Error: the SRAM branch's feed is not driven by [$tier_north getName]"
  exit 1
}
set sram_root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set sram_root [odb::dbInst_create $block $sram_root_master sram_clock_root]
set sram_root_net [odb::dbNet_create $block sram_clock_net]
$sram_root_net setSigType CLOCK
[$sram_root findITerm A] connect $sram_feed_net
[$sram_root findITerm Y] connect $sram_root_net
$sram_root setLocation [expr {round(($channel_x + 4.0) * $dbu)}] [expr {[dict get $bands middle_top] - 4 * $row}]
$sram_root setPlacementStatus PLACED

# pins facing one channel lie within 20 um of each other in x
set pin_list {}
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found x y
  set tier [expr {$y > [dict get $bands middle_bottom] ? "north" : "south"}]
  lappend pin_list [list $tier $x $iterm]
}
set pin_list [lsort -index 0 [lsort -integer -index 1 $pin_list]]
set pin_groups {}
set current {}
foreach entry $pin_list {
  lassign $entry tier x iterm
  if {[llength $current] > 0} {
    lassign [lindex $current 0] first_tier first_x
    if {$tier ne $first_tier || $x - $first_x > 20 * $dbu} {
      lappend pin_groups $current
      set current {}
    }
  }
  lappend current $entry
}
if {[llength $current] > 0} {
  lappend pin_groups $current
}
set mouth_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set end_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set branches {}
foreach group $pin_groups {
  set sum_x 0
  set sum_y 0
  set iterms {}
  foreach entry $group {
    lassign $entry tier x iterm
    lassign [$iterm getAvgXY] found px py
    incr sum_x $px
    incr sum_y $py
    lappend iterms $iterm
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]
  set index [llength $branches]
  set mouth_y [expr {$tier eq "north" ? [dict get $bands middle_top] - 2 * 270 : [dict get $bands middle_bottom] + 270}]
  set mouth [odb::dbInst_create $block $mouth_master sram_clock_mouth_$index]
  set mouth_net [odb::dbNet_create $block sram_clock_feed_$index]
  $mouth_net setSigType CLOCK
  [$mouth findITerm A] connect $sram_root_net
  [$mouth findITerm Y] connect $mouth_net
  $mouth setLocation $x $mouth_y
  $mouth setPlacementStatus PLACED
  set buffer [odb::dbInst_create $block $end_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $mouth_net
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend branches [list $buffer $iterms $x $y]
}
global_connect
legalize
# The buffers beside the pins stand in the channels, which soft blockages
# keep free of logic and which legalize bars while it runs, and the south
# tier's pins face the routing-only margin, with no row below them. So they
# go back beside their pins, a plain legalization puts them on the nearest
# free sites, and they stay fixed from then on. The legalization left the
# link column's buffer beside an endcap inside the padding that the repairs
# give every cell, so these buffers stand without it.
foreach branch $branches {
  lassign $branch buffer iterms x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_placement_padding -instances [get_cells [$buffer getName]] -left 1 -right 1
}
detailed_placement
foreach branch $branches {
  lassign $branch buffer iterms x y
  $buffer setPlacementStatus FIRM
  set_placement_padding -instances [get_cells [$buffer getName]] -left 0 -right 0
  lassign [$buffer getLocation] bx by
  puts $summary [format "SRAM group %s: %d clock pins, buffer at %.1f %.1f um, %.1f um from the pins' centre" \
    [$buffer getName] [llength $iterms] [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}] \
    [expr {(abs($bx - $x) + abs($by - $y)) / double($dbu)}]]
}

# read-data select registers
# The read data runs from the three bank select registers (rd_bank_q)
# through the bank mux, whose selects fan out to the four channel mouths,
# into the 256 read-data registers.
# Extracted, the select registers were clocked 67 ps after the read-data
# registers (316 against 249 ps at SS, run pfc_port-23), and that skew was
# most of the partition's worst setup miss. So the select registers get a
# buffer of their own beside them, fed from the tree one level higher a
# round, until they arrive at least 20 ps before the read-data registers'
# mean at the slow corner. Setup into the select registers and hold out of
# them are left to the repairs below.
set select_iterms {}
set capture_iterms {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set clk [$inst findITerm CLK]
  if {$clk eq "NULL"} {
    continue
  }
  if {[string match {u_buffer_banks.rd_bank_q*} $name]} {
    lappend select_iterms $clk
  } elseif {[string match {u_buffer_banks.rd_data*} $name]} {
    lappend capture_iterms $clk
  }
}
if {[llength $select_iterms] != 3 || [llength $capture_iterms] != 256} {
  puts "Error: [llength $select_iterms] read select and [llength $capture_iterms] read-data registers, not 3 and 256"
  exit 1
}
estimate_parasitics -placement
set capture_mean [group_arrival $capture_iterms]
set select_before [group_arrival $select_iterms]
set leaf_net [[lindex $select_iterms 0] getNet]
set leaf_driver [[$leaf_net getFirstOutput] getInst]
set start_net [[$leaf_driver findITerm A] getNet]
if {$start_net eq "NULL" || [$start_net getSigType] ne "CLOCK"} {
  puts "Error: the read select registers' leaf buffer [$leaf_driver getName] has no clock input net"
  exit 1
}
set sum_x 0
set sum_y 0
foreach iterm $select_iterms {
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set select_buffer [odb::dbInst_create $block $group_master select_clock_buffer]
set select_net [odb::dbNet_create $block select_clock_net]
$select_net setSigType CLOCK
[$select_buffer findITerm Y] connect $select_net
foreach iterm $select_iterms {
  $iterm connect $select_net
}
[$select_buffer findITerm A] connect $start_net
$select_buffer setLocation [expr {$sum_x / [llength $select_iterms]}] [expr {$sum_y / [llength $select_iterms]}]
$select_buffer setPlacementStatus PLACED
legalize
set select_levels 0
for {set walk 0} {$walk < 8} {incr walk} {
  estimate_parasitics -placement
  if {[group_arrival $select_iterms] <= $capture_mean - 20.0} {
    break
  }
  set driver [[[$select_buffer findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL" || [dict exists $region_roots_by_name [[$driver getInst] getName]]} {
    break
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  if {$parent eq "NULL" || [$parent getSigType] ne "CLOCK" || [$parent getFirstOutput] eq "NULL"} {
    break
  }
  [$select_buffer findITerm A] disconnect
  [$select_buffer findITerm A] connect $parent
  incr select_levels
}
estimate_parasitics -placement
puts $summary [format "read select registers: %.1f ps at slow before, %.1f ps after (%d levels up), read-data registers' mean %.1f ps" \
  $select_before [group_arrival $select_iterms] $select_levels $capture_mean]

# long clock nets
# The tree's upper levels, the SRAM branch and the north feed cross the macro
# tiers, and a net that crosses a tier is routed around the macros' M4
# blockage at up to twice its estimated length. Every clock net longer than
# 120 um gets repeaters (the resizer puts the best repeater spacing of these
# buffers at 184 um, so shorter limits only add delay).
estimate_parasitics -placement
repair_clock_nets -max_wire_length 120
legalize
estimate_parasitics -placement

# tree figures
set times [register_arrivals]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set early [tcl::mathfunc::min {*}$times]
set late [tcl::mathfunc::max {*}$times]
puts $summary [format "register insertion delay at slow: min %.1f mean %.1f max %.1f ps, spread %.1f ps over %d registers" \
  $early $mean $late [expr {$late - $early}] [llength $times]]
foreach corner {slow fast} {
  set times [register_arrivals $corner]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set leads {}
  foreach iterm $sram_pins {
    set inst [$iterm getInst]
    set arrival [pin_arrival [$inst getName]/clk $corner]
    lappend leads [expr {$mean - $arrival}]
    puts $summary [format "  SRAM %-45s %s clock %6.1f ps, %5.1f ps ahead of the register mean" \
      [$inst getName] $corner $arrival [expr {$mean - $arrival}]]
  }
  puts $summary [format "SRAM lead at %s: min %.1f max %.1f ps" $corner \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}
set clock_buffers 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    incr clock_buffers
  }
}
puts $summary "clock buffers        $clock_buffers"

# Port budgets count from the mean register arrival, which the SDC finds only
# once the tree stands.
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slack $summary "tree"

# repair
set_placement_padding -global -left 1 -right 1
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin(cts)
legalize
estimate_parasitics -placement
set before [hold_buffer_count]
repair_hold $hold_margin
legalize
puts $summary "hold buffers         [expr {[hold_buffer_count] - $before}]"
estimate_parasitics -placement
report_slack $summary "repaired"
close $summary

check_placement -verbose
check_macros
check_supply_pins
check_grid
check_constraints
write_stage
