# Port partition post-route ECO: timing repair against the extracted routes

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/common/routed_slew.tcl

set reports $::env(STAGE_REPORTS)
set out [file dirname $::env(STAGE_OUT)]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

set summary [open $reports/eco_summary.txt w]
fconfigure $summary -buffering line

eco_read_parasitics $::env(STAGE_SPEF)
report_slack $summary "routed"
set paths $reports/eco_paths_before.rpt
close [open $paths w]
foreach corner $corners {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} \
    -scenes $corner >> $paths
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -scenes $corner >> $paths
}

# The fill goes first, so that the new and resized cells find room, and the
# global router keeps its routes of the untouched nets.
set before [eco_snapshot]
remove_fillers
global_route -start_incremental
eco_read_parasitics $::env(STAGE_SPEF)

# boundary registers
# Sign-off holds the registers on port paths within 58.8 ps of the mean
# register arrival at every corner. The tree stage balances their groups on
# the placement estimate, where the routed tree came out about 95 ps slower
# than estimated at the slow corner and the groups fed through short BUFx4
# chains hardly slower (run pfc_port-17). Here each group's buffer is
# measured against the extracted tree: a group more than 30 ps early at
# either corner gets BUFx4 stages in its feed, as many as bring it nearest
# 10 ps ahead of the mean at both corners. A stage's delay at each corner is
# read off the first stage of each group, between its own pins. Arrivals
# measured after an insertion would mislead, because a net that changes
# loses its extracted wire.
set boundary_stage_master BUFx4_ASAP7_75t_L

proc boundary_groups {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match boundary_clock_buffer_* [$inst getName]]} {
      continue
    }
    set members {}
    set todo [list [[$inst findITerm Y] getNet]]
    while {[llength $todo]} {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend members "[$load getName]/CLK"
        } elseif {[$load findITerm Y] ne "NULL" && [[$load findITerm Y] getNet] ne "NULL"} {
          lappend todo [[$load findITerm Y] getNet]
        }
      }
    }
    if {[llength $members]} {
      dict set groups [$inst getName] $members
    }
  }
  return $groups
}

# {group {corner ps}}: each group's mean arrival less the register mean
proc boundary_leads {groups} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set by_name [dict create]
  dict for {pin corners} $pins {
    dict set by_name [string map {\\ {}} [sta::get_full_name $pin]] $corners
  }
  set offsets [dict create]
  dict for {group members} $groups {
    foreach corner $::corners {
      set sum 0.0
      foreach member $members {
        set member [string map {\\ {}} $member]
        if {![dict exists $by_name $member]} {
          puts "Error: no clock arrival at $member"
          exit 1
        }
        set sum [expr {$sum + [dict get $by_name $member $corner]}]
      }
      dict set offsets $group $corner [expr {1e12 * ($sum / [llength $members] - [dict get $means $corner])}]
    }
  }
  return $offsets
}

proc add_boundary_stage {group index} {
  set feed [[[[ord::get_db_block] findInst $group] findITerm A] getNet]
  insert_buffer -net [get_nets [$feed getName]] -buffer_cell $::boundary_stage_master \
    -load_pins [get_pins $group/A] -buffer_name boundary_eco_delay_$index -net_name boundary_eco_delay_net_$index
  set net [[[[ord::get_db_block] findInst $group] findITerm A] getNet]
  $net setSigType CLOCK
  # insert_buffer appends a number to the name given
  return [[[$net getFirstOutput] getInst] getName]
}

# Clock arrival at a pin in ps, at one corner
proc stage_pin_arrival {pin corner} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise]
  if {![dict exists $arrivals core_clk $corner]} {
    puts "Error: no $corner clock arrival at $pin"
    exit 1
  }
  return [expr {1e12 * [dict get $arrivals core_clk $corner]}]
}

proc format_offsets {offsets} {
  set text {}
  foreach corner $::corners {
    set values [lmap group [dict keys $offsets] {dict get $offsets $group $corner}]
    lappend text [format "%s %.1f to %.1f ps" $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return [join $text ", "]
}

set groups [boundary_groups]
set offsets [boundary_leads $groups]
puts $summary "boundary groups      [dict size $groups], offset from the register mean: [format_offsets $offsets]"
set early {}
dict for {group offset} $offsets {
  foreach corner $corners {
    if {[dict get $offset $corner] < -30.0} {
      lappend early $group
      break
    }
  }
}
set stages 0
set first_stages {}
foreach group $early {
  lappend first_stages $group [add_boundary_stage $group $stages]
  incr stages
}
set planned $offsets
foreach {group stage} $first_stages {
  set step [dict create]
  foreach corner $corners {
    dict set step $corner [expr {[stage_pin_arrival $stage/Y $corner] - [stage_pin_arrival $stage/A $corner]}]
  }
  set best 1
  set best_error 1e9
  for {set count 1} {$count <= 16} {incr count} {
    set error 0.0
    foreach corner $corners {
      set error [expr {max($error, abs([dict get $offsets $group $corner] + $count * [dict get $step $corner] + 10.0))}]
    }
    if {$error < $best_error} {
      set best $count
      set best_error $error
    }
  }
  for {set k 1} {$k < $best} {incr k} {
    add_boundary_stage $group $stages
    incr stages
  }
  foreach corner $corners {
    dict set planned $group $corner [expr {[dict get $offsets $group $corner] + $best * [dict get $step $corner]}]
  }
}
puts $summary "boundary stages      $stages in [llength $early] early groups, planned offset: [format_offsets $planned]"

# repair

set_placement_padding -global -left 1 -right 1
# The SRAM clock buffers beside the pins stand fixed without padding (see the
# clock-tree stage), and padding is not kept in the database.
set_placement_padding -instances [get_cells sram_clock_buffer_*] -left 0 -right 0
repair_design -max_wire_length $max_wire_length
repair_routed_slew $summary "routed slew"
# Removing a buffer merges the global routes of its two nets, and on the
# routed database that stopped the repair with GRT-0703 (ECO of
# pfc_port-24), so the repair keeps every buffer.
repair_timing -setup -setup_margin $setup_margin(drt) -skip_buffer_removal
set hold_before [hold_buffer_count]
repair_hold $hold_margin
puts $summary "hold buffers         [expr {[hold_buffer_count] - $hold_before}]"
eco_legalize $before legalize
set changed [eco_changed_nets $before]
puts $summary "nets routed again    [llength $changed]"
eco_unroute $changed
# Without -allow_congestion the incremental route also takes the wires off
# every net that crosses a congested cell: about 870 nets beyond the repair's own,
# the write-data buses among them, which the detailed router then had to
# route among fixed wires (32,085 violations after its first pass, ECO of
# pfc_port-24).
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt
puts $summary "nets without wires   [eco_unrouted_count]"
report_slack $summary "repaired"

# fill and detailed route
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
close $summary
eco_route_and_check $reports eco
