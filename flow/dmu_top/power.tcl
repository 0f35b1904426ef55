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

# Make the supply taps: pins on each rail's south bus, spread along the edge
set db_block [ord::get_db_block]
set topmetal2 [[ord::get_db_tech] findLayer TopMetal2]
set bus_height [ord::microns_to_dbu $bus_width]
foreach net_name {VDD VSS} type {POWER GROUND} {
  set net [$db_block findNet $net_name]
  set bus {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $topmetal2 && [$wire getDY] == $bus_height} {
        set bus $wire
      }
    }
  }
  if {$bus eq ""} {
    error "power: no TopMetal2 bus on $net_name"
  }
  set bterm [$db_block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  set tap_half [expr {[ord::microns_to_dbu $tap_width] / 2}]
  for {set tap 0} {$tap < $taps_per_rail} {incr tap} {
    set x [expr {[$bus xMin] + ([$bus xMax] - [$bus xMin]) * (2 * $tap + 1) / (2 * $taps_per_rail)}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $topmetal2 [expr {$x - $tap_half}] [$bus yMin] [expr {$x + $tap_half}] [$bus yMax]
    $pin setPlacementStatus FIRM
  }
}
