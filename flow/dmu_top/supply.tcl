# dmu_top supply ECO: supply taps on the south edge
#
# Release 1.0 fed each rail from five pins on its own TopMetal2 bus, VSS south
# of VDD, so that no chip-level wire could reach a VDD pin from the south edge
# without crossing VSS on the same layer. This ECO leaves cells, their places
# and every signal wire as they are, and changes only supply metal on
# TopMetal2:
# - ten taps along the south edge, VDD and VSS alternating from the west, each
#   a TopMetal2 column from the die's edge up to the top of its own rail's bus;
# - the other rail's TopMetal2 wires that a column crosses (VDD: the VSS margin
#   strip and the VSS bus; VSS: the VDD margin strip) are cut around it, with
#   the clearance below on each side, which is TopMetal2's spacing rule with
#   a margin, since a cut end runs parallel to the column for 15 um at most;
# - the taps start at an even pitch from the west edge to the east edge, so
#   that the outer taps stand at the die's ends and every piece of a cut wire
#   keeps a tap of its own; each tap then moves to the nearest place where its
#   cut takes no TopVia2 cut of the other rail, so that no partition pin or
#   strap loses a via and no cut is left without metal above it;
# - the rails' old pins on the buses are replaced by one pin a tap, at the edge.

set supply_tap_order {VDD VSS}
set supply_tap_count 10
set supply_tap_width 24.0
set supply_tap_clearance 3.0
set supply_tap_pin_height 10.0
set supply_tap_step 0.48
set supply_tap_reach 60.0

set db_block [ord::get_db_block]
set topmetal2 [[ord::get_db_tech] findLayer TopMetal2]
set die [$db_block getDieArea]
set die_width [expr {[$die xMax] - [$die xMin]}]
set tap_width [ord::microns_to_dbu $supply_tap_width]
set clearance [ord::microns_to_dbu $supply_tap_clearance]
set min_width [$topmetal2 getWidth]

# A rail's TopMetal2 wires, and its vias whose upper layer is TopMetal2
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
      if {$via eq "NULL"} {
        set top [[$box getTechVia] getTopLayer]
      } else {
        set top [$via getTopLayer]
      }
      if {$top eq $::topmetal2} {
        lappend vias $box
      }
    }
  }
  return $vias
}

# A rail's bus: its tallest TopMetal2 wire
proc rail_bus {net} {
  set bus {}
  foreach wire [rail_wires $net] {
    if {$bus eq "" || [$wire getDY] > [$bus getDY]} {
      set bus $wire
    }
  }
  if {$bus eq ""} {
    error "supply: no TopMetal2 bus on [$net getName]"
  }
  return $bus
}

proc other_rail {name} {
  return [expr {$name eq "VDD" ? "VSS" : "VDD"}]
}

# The rails, their buses and the height up to which a tap of each rises
foreach name {VDD VSS} {
  set rail_net($name) [$db_block findNet $name]
  set bus($name) [rail_bus $rail_net($name)]
  set tap_top($name) [$bus($name) yMax]
  set rail_swire($name) [$bus($name) getSWire]
  puts [format "supply: %s bus at y %.2f to %.2f um" $name \
    [ord::dbu_to_microns [$bus($name) yMin]] [ord::dbu_to_microns [$bus($name) yMax]]]
}

# Whether a tap of a rail whose column starts at x would cut the other rail at
# one of its TopVia2 cuts, or leave the die
proc tap_blocked {name x} {
  set left [expr {$x - $::clearance}]
  set right [expr {$x + $::tap_width + $::clearance}]
  if {$x < [$::die xMin] || $x + $::tap_width > [$::die xMax]} {
    return 1
  }
  foreach via [rail_vias $::rail_net([other_rail $name])] {
    if {[$via yMin] < $::tap_top($name) && [$via xMax] > $left && [$via xMin] < $right} {
      return 1
    }
  }
  return 0
}

# Place the taps: even places from edge to edge, each moved to the nearest
# unblocked one in steps of the placement grid
set step [ord::microns_to_dbu $supply_tap_step]
set reach [ord::microns_to_dbu $supply_tap_reach]
set taps {}
for {set tap 0} {$tap < $supply_tap_count} {incr tap} {
  set name [lindex $supply_tap_order [expr {$tap % 2}]]
  set centre [expr {[$die xMin] + $die_width * $tap / ($supply_tap_count - 1)}]
  set left [expr {min(max($centre - $tap_width / 2, [$die xMin]), [$die xMax] - $tap_width)}]
  set even [expr {($left - [$die xMin]) / $step * $step + [$die xMin]}]
  set found {}
  for {set shift 0} {$shift <= $reach && $found eq ""} {incr shift $step} {
    foreach x [list [expr {$even + $shift}] [expr {$even - $shift}]] {
      if {![tap_blocked $name $x]} {
        set found $x
        break
      }
    }
  }
  if {$found eq ""} {
    error "supply: no place for $name tap $tap within $supply_tap_reach um of x [ord::dbu_to_microns $centre]"
  }
  lappend taps [list $name $found]
  puts [format "supply: tap %d %s at x %.2f to %.2f um, %.2f um from its even place" $tap $name \
    [ord::dbu_to_microns $found] [ord::dbu_to_microns [expr {$found + $tap_width}]] \
    [ord::dbu_to_microns [expr {$found - $even}]]]
}

# Cut the other rail's TopMetal2 wires that a tap's column crosses, keeping
# the pieces on either side
proc cut_wires {name x} {
  set left [expr {$x - $::clearance}]
  set right [expr {$x + $::tap_width + $::clearance}]
  set cuts 0
  foreach wire [rail_wires $::rail_net([other_rail $name])] {
    if {[$wire yMin] >= $::tap_top($name) || [$wire xMax] <= $left || [$wire xMin] >= $right} {
      continue
    }
    set swire [$wire getSWire]
    set type [$wire getWireShapeType]
    lassign [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] x0 y0 x1 y1
    odb::dbSBox_destroy $wire
    foreach piece [list [list $x0 $left] [list $right $x1]] {
      lassign $piece from to
      if {$to - $from >= $::min_width} {
        odb::dbSBox_create $swire $::topmetal2 $from $y0 $to $y1 $type
      } elseif {$to > $from} {
        error "supply: cutting [other_rail $name] at x [ord::dbu_to_microns $x] leaves a piece narrower than TopMetal2's width"
      }
    }
    incr cuts
  }
  return $cuts
}

# Draw each tap, after its cuts, as a wire of its rail from the edge to the
# top of its bus
foreach tap $taps {
  lassign $tap name x
  set cuts [cut_wires $name $x]
  odb::dbSBox_create $rail_swire($name) $topmetal2 $x [$die yMin] [expr {$x + $tap_width}] $tap_top($name) STRIPE
  puts "supply: $name tap at x [ord::dbu_to_microns $x] um cut $cuts wires of [other_rail $name]"
}

# Replace each rail's pins by one pin a tap at the edge
set pin_height [ord::microns_to_dbu $supply_tap_pin_height]
foreach name {VDD VSS} {
  set bterm [$db_block findBTerm $name]
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
}
foreach tap $taps {
  lassign $tap name x
  set pin [odb::dbBPin_create [$db_block findBTerm $name]]
  odb::dbBox_create $pin $topmetal2 $x [$die yMin] [expr {$x + $tap_width}] [expr {[$die yMin] + $pin_height}]
  $pin setPlacementStatus FIRM
}

# Every column from the edge to its bus must now be free of the other rail
# on TopMetal2
foreach tap $taps {
  lassign $tap name x
  foreach wire [concat [rail_wires $rail_net([other_rail $name])] [rail_vias $rail_net([other_rail $name])]] {
    if {[$wire yMin] < $tap_top($name) && [$wire xMax] > $x - $clearance && [$wire xMin] < $x + $tap_width + $clearance} {
      error "supply: [other_rail $name] metal at x [ord::dbu_to_microns [$wire xMin]] um within the $name tap's column"
    }
  }
}
