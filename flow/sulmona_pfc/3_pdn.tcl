# Top power grid and the bump feed points for IR analysis

source $::env(FLOW_DIR)/common/stage.tcl

proc um {value} {
  return [ord::dbu_to_microns $value]
}

set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump grid
# Each rail has bumps on a 50 um grid, centred on the die, with the VSS
# columns 25 um east of the VDD columns. Every bump lands on the M9 straps
# of its own net under its pad.
set bump_pitch 50.0
set pad_size 16.0
set vdd_column [expr {fmod($die_width / 2 - 12.5, $bump_pitch)}]
set bump_row [expr {fmod($die_height / 2 + 25.0, $bump_pitch)}]

# strip and die grid
# M7 to M9 cover the whole die. M5 and M6 straps serve the strip and the
# south band only, since the partitions obstruct M5 and own their M6. M7
# joins M8 to those M6 straps and to the partitions' M6 supply pins.
# M8 and M9 carry no signals, so they are filled with 1.8 um straps (the
# deck allows 2 um) covering 56% of each layer. With 1.6 um straps
# every 10 um on M8 and every 50 um on M9, each partition's 152 mA spread
# from its pins to the bumps with a 28.7 mV drop (4.1%) and 19.0 mV (2.7%)
# with the filled layers, in the same analysis of the grid alone.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.4 -pitch 6.4 -offset 2.5 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 1.4 -pitch 6.4 -offset 2.5 -extend_to_boundary

# The deck wants wider via spacing than pdngen's default arrays on V6 and V8.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions, joined from M7 to their M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells pfc_port -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# Temporary M5 and M6 obstructions over the partition row keep the strip's
# and the south band's straps off the partitions, since pdngen has no area
# limit for a stripe.
set row_y0 1e9
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set row_y0 [expr {min($row_y0, [um [[$inst getBBox] yMin]])}]
  }
}
set strip_y0 1e9
foreach row [$block getRows] {
  set y [um [[$row getBBox] yMin]]
  if {$y > $row_y0} {
    set strip_y0 [expr {min($strip_y0, $y)}]
  }
}
set keep_out [list 0 $row_y0 $die_width [expr {$strip_y0 - 0.5}]]
set earlier [$block getObstructions]
create_obstruction -region $keep_out -layer M5
create_obstruction -region $keep_out -layer M6

pdngen

foreach obstruction [$block getObstructions] {
  if {$obstruction ni $earlier} {
    odb::dbObstruction_destroy $obstruction
  }
}

# feed points
# Five points a bump along its M9 strap, across the 16 um pad, for the
# sign-off IR analysis. Every bump must find a strap of its net under it.
set points [dict create VDD {} VSS {}]
foreach net {VDD VSS} column_offset {0.0 25.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [um [$wire xMin]] [um [$wire xMax]]]
      }
    }
  }
  for {set x [expr {$vdd_column + $column_offset}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
    if {$x < $pad_size / 2 || $x > $die_width - $pad_size / 2} {
      continue
    }
    set under {}
    foreach strap $straps {
      lassign $strap x0 x1
      if {$x0 >= $x - $pad_size / 2 && $x1 <= $x + $pad_size / 2} {
        lappend under [expr {($x0 + $x1) / 2}]
      }
    }
    if {![llength $under]} {
      puts "Error: no $net strap on M9 under the bump column at x $x um"
      exit 1
    }
    for {set y $bump_row} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      if {$y < $pad_size / 2 || $y > $die_height - $pad_size / 2} {
        continue
      }
      foreach strap_x $under {
        foreach offset {-6 -3 0 3 6} {
          dict lappend points $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $offset}]]
        }
      }
    }
  }
  puts "Grid: [llength [dict get $points $net]] $net feed points"
}
set sources [open $::env(POWER_SOURCES) w]
puts $sources "# Generated by flow/sulmona_pfc/3_pdn.tcl from the top's power grid: bump feed points"
puts $sources {[power]}
foreach net {VDD VSS} {
  puts $sources "sources.$net = \[\n  [join [dict get $points $net] ",\n  "]\n\]"
}
close $sources

check_supply_pins
check_grid
check_macros
check_constraints
write_stage
