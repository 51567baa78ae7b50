# Slew repair on routed wires
#
# repair_design judges each net on its own Steiner estimate, not on the
# parasitics that the session holds. On the top's final database of run
# sulmona_pfc-14, over its extraction, a BUFx10 drove 84 loads with 97 ps of
# slew at its output and 384 ps at its far loads; repair_design found 19
# slew violations there, changed no cell, and left 178 pins over the limit.
# So each net whose loads read over the limit while its driver does not is
# split here: the loads over 90% of their limit get a buffer of their own at
# their centroid, and the driver's wire then carries one input in their
# place. A driver whose own output is over the limit goes up one size in its
# family and threshold voltage. Returns the number of cells changed.
proc repair_routed_slew {summary label} {
  set block [ord::get_db_block]
  with_output_to_variable text {report_check_types -max_slew -violators}
  set over [dict create]
  set driven [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)\s*$} $line -> name limit]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      # a port
      continue
    }
    if {[get_property $pin direction] ne "input"} {
      dict set driven [get_full_name [get_cells -of_objects $pin]] 1
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    dict set over [get_full_name $net] $limit
  }
  set inserted 0
  dict for {net_name limit} $over {
    set net [get_nets $net_name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > 0.9 * $limit} {
        lappend far $pin
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$inst eq "NULL"} {
          set far {}
          break
        }
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {$sum_x / [llength $far] / $dbu}]
    set y [expr {$sum_y / [llength $far] / $dbu}]
    set cell [expr {[llength $far] > 24 ? "BUFx12f_ASAP7_75t_L" : "BUFx6f_ASAP7_75t_L"}]
    insert_buffer -net $net -load_pins $far -buffer_cell $cell -location [list $x $y] \
      -buffer_name routed_slew_$::routed_slew_count -net_name routed_slew_$::routed_slew_count
    incr ::routed_slew_count
    incr inserted
  }
  set sized 0
  foreach name [dict keys $driven] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    if {![regexp {^(\w+?x)(\d+)(f?)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> family size f vt]} {
      continue
    }
    foreach next {2 3 4 5 6 8 10 12 16} {
      if {$next <= $size} {
        continue
      }
      set master ""
      foreach suffix [list $f "" "f"] {
        set candidate [[ord::get_db] findMaster ${family}${next}${suffix}_ASAP7_75t_$vt]
        if {$candidate ne "NULL"} {
          set master $candidate
          break
        }
      }
      if {$master ne ""} {
        $inst swapMaster $master
        incr sized
        break
      }
    }
  }
  puts $summary [format "%-12s %d nets with loads over the slew limit split by a buffer, %d of %d drivers over it sized up" \
    $label $inserted $sized [dict size $driven]]
  return [expr {$inserted + $sized}]
}
set routed_slew_count 0
