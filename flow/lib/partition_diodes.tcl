# Antenna diodes at the partitions' inputs

# The partition's abstract carries no gate area below its top pin layer, so the
# router's own antenna check misses long wires into it. Put a diode beside each
# partition input, on the top's side of the edge, before global routing.
set diode_master [[ord::get_db] findMaster $diode_cell]
set db_block [ord::get_db_block]
set diodes 0
foreach name [instances_of $partition_master] {
  set partition [$db_block findInst $name]
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }

    # Step out of the partition across the edge that holds the pin
    set inside [ord::microns_to_dbu $diode_clearance]
    if {$y >= [$box yMax] - $inside} {
      set y [expr {[$box yMax] + $inside}]
    } elseif {$y <= [$box yMin] + $inside} {
      set y [expr {[$box yMin] - $inside}]
    }
    set diode [odb::dbInst_create $db_block $diode_master diode_[$partition getName]_$diodes]
    [$diode findITerm $diode_pin] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
puts "antenna: $diodes diodes at partition inputs"
global_connect
detailed_placement
