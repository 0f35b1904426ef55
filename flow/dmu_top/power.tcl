# dmu_top power grid

# Join the supply pins of cells and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Make rails, TopMetal1 at a pitch that puts a pair of straps in every channel and margin,
# and TopMetal2 across partitions and strip
lassign $core_margin bottom top left right
# Snap the pitch to the manufacturing grid, which moves a strap pair by under
# 0.1 um over the four partitions
set topmetal1_pitch [expr {round($partition_pitch / $topmetal1_straps_per_partition / 0.005) * 0.005}]
set topmetal1_pair [expr {2 * $topmetal1_width + $topmetal1_spacing}]
set topmetal1_offset [expr {fmod($channel_width / 2 - $left - $topmetal1_pair / 2, $topmetal1_pitch)}]
set bus_offset [expr {$partition_y + $partition_halo - $bottom}]
set bus_top [expr {$bus_offset + 2 * $bus_width + $bus_spacing}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -spacing $topmetal1_spacing \
  -pitch $topmetal1_pitch -offset $topmetal1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $bus_width -spacing $bus_spacing \
  -pitch [expr {2 * ($bus_width + $bus_spacing)}] -offset $bus_offset -number_of_straps 1
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width -pitch $topmetal2_pitch \
  -offset [expr {$bus_top + $topmetal2_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join each partition's TopMetal1 pins from the TopMetal2 above them
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# Find each rail's TopMetal2 wires, its bus (the tallest of them) and its
# TopVia2 cuts
set db_block [ord::get_db_block]
set topmetal2 [[ord::get_db_tech] findLayer TopMetal2]
set die [$db_block getDieArea]

proc rail_wires {net} {
  set wires {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $::topmetal2} {
        lappend wires $box
      }
    }
  }
  return $wires
}

proc rail_vias {net} {
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      set top [expr {$via eq "NULL" ? [[$box getTechVia] getTopLayer] : [$via getTopLayer]}]
      if {$top eq $::topmetal2} {
        lappend vias $box
      }
    }
  }
  return $vias
}

foreach name $tap_rails other [lreverse $tap_rails] {
  set rail_net($name) [$db_block findNet $name]
  set other_rail($name) $other
  set bus {}
  foreach wire [rail_wires $rail_net($name)] {
    if {$bus eq "" || [$wire getDY] > [$bus getDY]} {
      set bus $wire
    }
  }
  if {$bus eq ""} {
    error "power: no TopMetal2 bus on $name"
  }
  set tap_top($name) [$bus yMax]
  set rail_swire($name) [$bus getSWire]
  puts [format "power: %s bus at y %.2f to %.2f um" $name \
    [ord::dbu_to_microns [$bus yMin]] [ord::dbu_to_microns [$bus yMax]]]
}

# Place the taps at an even pitch from the west edge to the east edge, each
# moved to the nearest place where its column and clearance hold no TopVia2
# cut of the other rail, so that cutting the other rail's wires around it
# takes no via away
set column_width [ord::microns_to_dbu $tap_width]
set clearance [ord::microns_to_dbu $tap_clearance]
set step [ord::microns_to_dbu $tap_step]
set reach [ord::microns_to_dbu $tap_reach]
set die_width [expr {[$die xMax] - [$die xMin]}]
set taps {}
for {set tap 0} {$tap < $tap_count} {incr tap} {
  set name [lindex $tap_rails [expr {$tap % 2}]]
  set blockers {}
  foreach via [rail_vias $rail_net($other_rail($name))] {
    if {[$via yMin] < $tap_top($name)} {
      lappend blockers [list [expr {[$via xMin] - $clearance}] [expr {[$via xMax] + $clearance}]]
    }
  }
  set centre [expr {[$die xMin] + $die_width * $tap / ($tap_count - 1)}]
  set left [expr {min(max($centre - $column_width / 2, [$die xMin]), [$die xMax] - $column_width)}]
  set even [expr {($left - [$die xMin]) / $step * $step + [$die xMin]}]
  set found {}
  for {set shift 0} {$shift <= $reach && $found eq ""} {incr shift $step} {
    foreach x [list [expr {$even + $shift}] [expr {$even - $shift}]] {
      if {$x < [$die xMin] || $x + $column_width > [$die xMax]} {
        continue
      }
      set free 1
      foreach blocker $blockers {
        lassign $blocker from to
        if {$to > $x && $from < $x + $column_width} {
          set free 0
          break
        }
      }
      if {$free} {
        set found $x
        break
      }
    }
  }
  if {$found eq ""} {
    error "power: no place for $name tap $tap within $tap_reach um of x [ord::dbu_to_microns $centre]"
  }
  lappend taps [list $name $found]
  puts [format "power: tap %d %s at x %.2f to %.2f um, %.2f um from its even place" $tap $name \
    [ord::dbu_to_microns $found] [ord::dbu_to_microns [expr {$found + $column_width}]] \
    [ord::dbu_to_microns [expr {$found - $even}]]]
}

# Cut the other rail's TopMetal2 wires around each column, keeping the pieces
# on either side, then draw the column from the edge to the top of its bus
set min_width [$topmetal2 getWidth]
foreach tap $taps {
  lassign $tap name x
  set left [expr {$x - $clearance}]
  set right [expr {$x + $column_width + $clearance}]
  set cuts 0
  foreach wire [rail_wires $rail_net($other_rail($name))] {
    if {[$wire yMin] >= $tap_top($name) || [$wire xMax] <= $left || [$wire xMin] >= $right} {
      continue
    }
    set swire [$wire getSWire]
    set type [$wire getWireShapeType]
    lassign [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] x0 y0 x1 y1
    odb::dbSBox_destroy $wire
    foreach piece [list [list $x0 $left] [list $right $x1]] {
      lassign $piece from to
      if {$to - $from >= $min_width} {
        odb::dbSBox_create $swire $topmetal2 $from $y0 $to $y1 $type
      } elseif {$to > $from} {
        error "power: the cut at the $name tap at x [ord::dbu_to_microns $x] um leaves a piece narrower than TopMetal2's width"
      }
    }
    incr cuts
  }
  odb::dbSBox_create $rail_swire($name) $topmetal2 $x [$die yMin] [expr {$x + $column_width}] $tap_top($name) STRIPE
  puts "power: $name tap at x [ord::dbu_to_microns $x] um cut $cuts wires of $other_rail($name)"
}

# Make each tap's southmost part the rail's pin; the taps are the rails' only pins
set pin_height [ord::microns_to_dbu $tap_pin_height]
foreach name $tap_rails type {POWER GROUND} {
  set bterm [$db_block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $rail_net($name) $name]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
}
foreach tap $taps {
  lassign $tap name x
  set pin [odb::dbBPin_create [$db_block findBTerm $name]]
  odb::dbBox_create $pin $topmetal2 $x [$die yMin] [expr {$x + $column_width}] [expr {[$die yMin] + $pin_height}]
  $pin setPlacementStatus FIRM
}

# Check that no metal of the other rail is left in a column or its clearance
# on TopMetal2, and that each rail's grid is still joined to its pins
foreach tap $taps {
  lassign $tap name x
  set other_net $rail_net($other_rail($name))
  foreach wire [concat [rail_wires $other_net] [rail_vias $other_net]] {
    if {[$wire yMin] < $tap_top($name) && [$wire xMax] > $x - $clearance
        && [$wire xMin] < $x + $column_width + $clearance} {
      error "power: $other_rail($name) metal at x [ord::dbu_to_microns [$wire xMin]] um within the $name tap's column"
    }
  }
}
foreach name $tap_rails {
  if {[check_power_grid -net $name -floorplanning] != 1} {
    error "power: the $name grid has shapes that its pins do not reach"
  }
}
