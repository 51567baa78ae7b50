# Post-route ECO on a routed database, sourced by the ECO stage of each level
#
# One round: read the extraction of the routed wires, repair slew, setup and
# hold against it, legalize the new and resized cells with every other cell
# held in place, take the wires off the nets whose pins changed or moved,
# route those nets again globally and in detail with every other wire kept,
# and fill. Routing every net again instead took as long as the first
# detailed route and had not converged after 70 minutes (ECO of run
# pfc_port-22). The 2.48 million violations that the ECO of pfc_port-24 met
# with the untouched wires kept were the router's patches, which the ECO's
# own extraction had dropped (see extract.tcl); the 1.6 million of
# pfc_port-18 came from an ECO that also extracted its own input. Timing of
# the untouched nets is the extraction's; the repair's own nets carry the
# resizer's estimate until the final stage extracts the result again.

# The extraction (written by extract.tcl in a session of its own), read over
# a fresh placement estimate. Any edit of the database after an estimate
# (the fill's removal, for one) leaves nets marked invalid, and the resizer
# then refuses to start (EST-0104, ECO of pfc_port-24), so this runs again
# right before the repair.
proc eco_read_parasitics {spef} {
  # The nets that the repair adds or changes take the placement estimate.
  # Over the extraction alone the timer gave them wire-load models (EST-0027)
  # and the repair saw them with almost no wire (ECO of run pfc_port-22).
  estimate_parasitics -placement
  # Each corner reads the extraction on its own, or the fast corner keeps
  # part of the estimate. A session with one corner has no named corners.
  if {[llength $::corners] > 1} {
    foreach corner $::corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

# Placement and connections of every instance and signal net, to find what
# the repair touched.
proc eco_snapshot {} {
  set insts [dict create]
  set nets [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

# Signal nets whose pin set changed, or that reach an instance that is new,
# resized, moved or turned
proc eco_changed_nets {before} {
  lassign $before insts nets
  lassign [eco_snapshot] now_insts now_nets
  set changed [dict create]
  dict for {name pins} $now_nets {
    if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
      dict set changed $name 1
    }
  }
  set block [ord::get_db_block]
  set moved 0
  dict for {name state} $now_insts {
    if {[dict exists $insts $name] && [dict get $insts $name] eq $state} {
      continue
    }
    incr moved
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] 1
      }
    }
  }
  puts "ECO: $moved instances new, resized or moved, [dict size $changed] nets to route again"
  return [dict keys $changed]
}

# Legalization of the repair's cells alone. Every instance that the
# snapshot holds at its place, orientation and master is locked while the
# legalizer runs and placed again after it, so only new, resized and turned
# cells move, and the wires of the nets that they do not touch stay valid.
# The command is the level's legalization.
proc eco_legalize {before command} {
  lassign $before insts nets
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $insts $name]} {
      continue
    }
    set state [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[dict get $insts $name] eq $state && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "ECO: [llength $locked] instances held in place for legalization"
  $command
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc eco_unroute {names} {
  set block [ord::get_db_block]
  set cleared 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "ECO: wires taken off $cleared nets"
}

# Signal nets with two or more pins and no wires, to be routed in detail
proc eco_unrouted_count {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

# The nets in a router error such as DRT-1231 (a pin without access point),
# named directly or through the pin, from the error and the error lines of
# the router's log. Other lines name nets too (DRT-0120 warns of large
# nets), and those nets lost their wires for nothing in the ECO of
# pfc_port-24.
proc eco_error_nets {message log} {
  set text $message
  if {[file exists $log]} {
    set handle [open $log]
    foreach line [split [read $handle] "\n"] {
      if {[string match {*ERROR*} $line]} {
        append text "\n" $line
      }
    }
    close $handle
  }
  set block [ord::get_db_block]
  set names {}
  foreach {all name} [regexp -all -inline {[Nn]et ([^ ,]+)} $text] {
    lappend names [string trim $name "'\""]
  }
  foreach {all pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend names [[$iterm getNet] getName]
    }
  }
  return [lsort -unique $names]
}

# Detailed route of the ECO. Loaded afresh from a routed database, the
# router keeps every net that has wires and routes the others (its first
# three passes rip up nothing else). A pin without an access point can stop
# it (DRT-1231), even on a net that the repair did not touch: the routed
# database of pfc_port-24, loaded and routed with nothing changed, stopped on
# the scan-enable pin of one register. A second detailed route in the same
# session then started from the stopped router's state and routed every net
# again (32,085 violations after its first pass, 3,385 after its eighth, ECO
# of pfc_port-24). So the nets at that pin lose their wires, the database is
# written beside the stage's output as <output>.resume.odb, and the session
# ends with code 3; flow/common/eco_stage.sh then runs the route alone in a
# fresh session (flow/common/eco_route.tcl).
proc eco_detailed_route {reports summary {name eco}} {
  set options [list -output_drc $reports/${name}_drt_violations.rpt -drc_report_iter_step 10 \
    -droute_end_iter 64 -verbose 1 -save_guide_updates]
  set log $reports/${name}_drt.log
  if {[catch {tee -file $log [list detailed_route {*}$options]} message]} {
    set nets [eco_error_nets $message $log]
    puts "ECO: detailed route stopped: $message"
    if {![llength $nets]} {
      puts "Error: the router stopped ($message) on no net that could be routed again"
      exit 1
    }
    puts $summary "router stopped on    [llength $nets] nets ([join $nets {, }]), resumed in a new session"
    close $summary
    eco_unroute $nets
    write_db $::env(STAGE_OUT).resume.odb
    exit 3
  }
  set violations 0
  if {[file exists $reports/${name}_drt_violations.rpt]} {
    set handle [open $reports/${name}_drt_violations.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  puts $summary "router violations    $violations"
}

# The ECO stage's end, in the repair's session or in a resumed one: fill is
# in place, so route, then the checks of any routed stage.
proc eco_route_and_check {reports name} {
  set summary [open $reports/${name}_summary.txt a]
  fconfigure $summary -buffering line
  eco_detailed_route $reports $summary $name
  close $summary
  set antennas [check_antennas -report_file $reports/${name}_antennas.rpt]
  if {$antennas > 0} {
    puts "Error: $antennas antenna violations after the ECO route"
    exit 1
  }
  check_placement -verbose
  check_macros
  check_supply_pins
  check_constraints
  write_stage
}
