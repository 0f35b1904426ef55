# Abstract of a level with its outline, from its final layout or from the
# stage named in LAYOUT_STAGE
source $::env(FLOW_DIR)/lib/flow.tcl
set layout_stage [expr {[info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : "final"}]
read_db $block_dir/$layout_stage.odb
set db_block [ord::get_db_block]
set lef_file $::env(LEF_FILE)

# Find the notch: the rectangle that the level blocks on every routing layer
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set blocked {}
foreach obstruction [$db_block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [[$box getTechLayer] getName]
}
set notches {}
dict for {rect layers} $blocked {
  if {[llength [lsort -unique $layers]] == [llength $routing_layers]} {
    lappend notches $rect
  }
}

# Write the abstract with each used layer blocked over the die
file mkdir [file dirname $lef_file]
write_abstract_lef -bloat_occupied_layers $lef_file.new
if {![llength $notches]} {
  file rename -force $lef_file.new $lef_file
  puts "handoff_lef: $block is a rectangle, [llength [$db_block getBTerms]] pins"
  return
}
if {[llength $notches] > 1} {
  error "found [llength $notches] rectangles blocked on every layer, expected one notch"
}

# Trace the outline without the notch, which must take one corner of the die
set die [$db_block getDieArea]
lassign [lindex $notches 0] notch_x0 notch_y0 notch_x1 notch_y1
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
if {$notch_x1 == $die_x1 && $notch_y1 == $die_y1} {
  set outline [list $die_x0 $die_y0 $die_x1 $die_y0 $die_x1 $notch_y0 $notch_x0 $notch_y0 $notch_x0 $die_y1 $die_x0 $die_y1]
} elseif {$notch_x0 == $die_x0 && $notch_y1 == $die_y1} {
  set outline [list $die_x0 $die_y0 $die_x1 $die_y0 $die_x1 $die_y1 $notch_x1 $die_y1 $notch_x1 $notch_y0 $die_x0 $notch_y0]
} elseif {$notch_x1 == $die_x1 && $notch_y0 == $die_y0} {
  set outline [list $die_x0 $die_y0 $notch_x0 $die_y0 $notch_x0 $notch_y1 $die_x1 $notch_y1 $die_x1 $die_y1 $die_x0 $die_y1]
} elseif {$notch_x0 == $die_x0 && $notch_y0 == $die_y0} {
  set outline [list $notch_x1 $die_y0 $die_x1 $die_y0 $die_x1 $die_y1 $die_x0 $die_y1 $die_x0 $notch_y1 $notch_x1 $notch_y1]
} else {
  error "the notch [lindex $notches 0] takes no corner of the die"
}
proc microns {dbu} {
  regsub {\.?0+$} [format %.3f [ord::dbu_to_microns $dbu]] ""
}
set polygon [join [lmap value $outline {microns $value}] " "]

# Check that nothing of the level lies inside the notch
proc inside_notch {x0 y0 x1 y1} {
  expr {$x1 > $::notch_x0 && $x0 < $::notch_x1 && $y1 > $::notch_y0 && $y0 < $::notch_y1}
}
set intruders {}
foreach inst [$db_block getInsts] {
  set box [$inst getBBox]
  if {[inside_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend intruders "instance [$inst getName]"
  }
}
foreach bterm [$db_block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[inside_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$db_block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[inside_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend intruders "supply wire of [$net getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[inside_notch [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      lappend intruders "wire of [$net getName]"
      break
    }
  }
}
if {[llength $intruders]} {
  error "[llength $intruders] objects inside the notch, first [lindex $intruders 0]"
}

# Open a slot in the obstruction from each pin that ends just below the notch
# up to the notch's edge. Those pins keep their spacing to the level's own
# notch blockage, so the chip reaches them through the slot from the notch.
set slots {}
set reach [ord::microns_to_dbu 1.0]
foreach bterm [$db_block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMax] > $notch_y0 || [$box yMax] < $notch_y0 - $reach
          || [$box xMax] <= $notch_x0 || [$box xMin] >= $notch_x1} {
        continue
      }
      if {$outline ne [list $die_x0 $die_y0 $die_x1 $die_y0 $die_x1 $notch_y0 $notch_x0 $notch_y0 $notch_x0 $die_y1 $die_x0 $die_y1]} {
        error "pin [$bterm getName] below a notch that is not at the northeast corner"
      }
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing]
      dict lappend slots [$layer getName] [list [expr {[$box xMin] - $spacing}] [$box yMax] \
        [expr {[$box xMax] + $spacing}] $notch_y0 [$bterm getName]]
    }
  }
}

# Check that no wire of another net lies in a slot
dict for {layer_name layer_slots} $slots {
  foreach net [$db_block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer_name} {
        continue
      }
      foreach slot $layer_slots {
        lassign $slot x0 y0 x1 y1 pin_name
        if {[$net getName] ne $pin_name && [$shape xMax] > $x0 && [$shape xMin] < $x1
            && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
          error "wire of [$net getName] in the slot above pin $pin_name"
        }
      }
    }
  }
}

# Trace a layer's outline with its slots along the notch's lower edge, from east to west
proc slotted_outline {layer_slots} {
  set points [list $::die_x0 $::die_y0 $::die_x1 $::die_y0 $::die_x1 $::notch_y0]
  foreach slot [lsort -integer -decreasing -index 0 $layer_slots] {
    lassign $slot x0 y0 x1 y1
    lappend points $x1 $::notch_y0 $x1 $y0 $x0 $y0 $x0 $::notch_y0
  }
  lappend points $::notch_x0 $::notch_y0 $::notch_x0 $::die_y1 $::die_x0 $::die_y1
  return [join [lmap value $points {microns $value}] " "]
}

# Cut the notch out of every layer's obstruction, and give the outline on the
# overlap layer, so that the chip can place its own macros in the notch
set file [open $lef_file.new]
set lines [split [read $file] \n]
close $file
file delete $lef_file.new
set die_rect [lmap value [list $die_x0 $die_y0 $die_x1 $die_y1] {microns $value}]
set written {}
set in_obstructions 0
set layer_count 0
set layer_name ""
foreach line $lines {
  if {$line eq "  OBS"} {
    set in_obstructions 1
    lappend written $line "    LAYER OVERLAP ;" "     POLYGON  $polygon ;"
    continue
  }
  if {$in_obstructions} {
    regexp {^\s+LAYER\s+(\S+)\s*;} $line -> layer_name
  }
  if {$in_obstructions && [regexp {^\s+RECT\s+(.*\S)\s*;$} $line -> rect]} {
    if {[lmap value $rect {microns [ord::microns_to_dbu $value]}] ne $die_rect} {
      error "an obstruction covers $rect, not the die"
    }
    if {[dict exists $slots $layer_name]} {
      lappend written "     POLYGON  [slotted_outline [dict get $slots $layer_name]] ;"
    } else {
      lappend written "     POLYGON  $polygon ;"
    }
    incr layer_count
    continue
  }
  if {$line eq "  END"} {
    set in_obstructions 0
  }
  lappend written $line
}
if {$layer_count != [llength $routing_layers]} {
  error "expected an obstruction on each of [llength $routing_layers] layers, found $layer_count"
}
set file [open $lef_file w]
puts -nonewline $file [join $written \n]
close $file
set slot_count [llength [concat {*}[dict values $slots]]]
puts "handoff_lef: $block is an L without the notch [lmap value [lindex $notches 0] {microns $value}],\
  $layer_count layers, [llength [$db_block getBTerms]] pins, $slot_count of them reached through slots"
