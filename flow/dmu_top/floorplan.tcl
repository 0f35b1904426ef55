# dmu_top floorplan

# Find the partitions, in stripe order
set partitions [instances_of $partition_master]
set partition [[ord::get_db] findMaster $partition_master]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set partition_pitch [expr {$partition_width + $channel_width}]

# Size the outline: margins as wide as the channels on the east and west, the
# corridor above the partitions, and the notch as the top fifth of the height
lassign $core_margin bottom top left right
set count [llength $partitions]
set die_width [snap [expr {$count * $partition_pitch + $channel_width}] 0.48]
set partition_y [snap [expr {$south_margin + 3.779}] 3.78]
set notch_bottom [snap [expr {$partition_y + $partition_height + $corridor_height + 3.779}] 3.78]
set die_height [expr {$bottom + [snap [expr {$notch_bottom / (1.0 - $notch_height_share) + 3.779}] 3.78]}]
set notch_left [snap [expr {$die_width * (1.0 - $notch_width_share)}] 0.48]
puts [format "floorplan: die %.2f x %.2f um, notch %.2f x %.2f um" $die_width $die_height \
  [expr {$die_width - $notch_left}] [expr {$die_height - $notch_bottom}]]

# Make the die, rows and tracks
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $left $bottom [expr {$die_width - $right}] [expr {$die_height - $top}]]
make_block_tracks

# Place the partitions in a row along the south edge
set partition_x {}
foreach name $partitions {
  set x [snap [expr {$channel_width + [llength $partition_x] * $partition_pitch}] 0.48]
  place_macro -macro_name $name -location [list $x $partition_y] -orientation R0
  lappend partition_x $x
}
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo

# Take the rows out of the notch, which the trim macro and charge pump occupy
set db_block [ord::get_db_block]
set notch_left_dbu [ord::microns_to_dbu $notch_left]
set notch_bottom_dbu [ord::microns_to_dbu $notch_bottom]
foreach row [$db_block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $notch_bottom_dbu || [$box xMax] <= $notch_left_dbu} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set sites [expr {($notch_left_dbu - $x) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $db_block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
  }
}

# Take the corridor's rows out of the channel under the notch's corner. Every
# partition 3 wire turns east into the corridor there, and the rails' via
# stacks to the channel's TopMetal1 straps would take its Metal3 and Metal5
# tracks. The corridor's top row stays whole, since its upper rail runs along
# the notch and has no other strap to reach; the other rails east of the
# channel are fed from the east margin.
set partition_top_dbu [ord::microns_to_dbu [expr {$partition_y + $partition_height}]]
foreach x $partition_x {
  if {$x + $partition_width > $notch_left} {
    set mouth_right [ord::microns_to_dbu $x]
    set mouth_left [ord::microns_to_dbu [expr {$x - $channel_width}]]
    break
  }
}
foreach row [$db_block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $partition_top_dbu || [$box yMax] >= $notch_bottom_dbu ||
      [$box xMax] <= $mouth_left || [$box xMin] >= $mouth_right} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set row_end [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($mouth_left - $x) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $db_block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $site_width
  }
  set east_x [expr {$x + (($mouth_right - $x + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {($row_end - $east_x) / $site_width}]
  if {$east_sites > 0} {
    odb::dbRow_create $db_block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $site_width
  }
}

# Cover the notch on every layer that this level uses
set notch [list $notch_left $notch_bottom $die_width $die_height]
create_blockage -region $notch
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  odb::dbObstruction_create $db_block [[ord::get_db_tech] findLayer $layer] \
    $notch_left_dbu $notch_bottom_dbu [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]
}

# Keep the logic out of the margins, channels and corridor, but let repair buffers in
set partition_top [expr {$partition_y + $partition_height}]
create_blockage -soft -region [list 0 0 $die_width $partition_y]
create_blockage -soft -region [list 0 $partition_top $die_width $notch_bottom]
create_blockage -soft -region [list 0 $partition_y [lindex $partition_x 0] $partition_top]
foreach x [lrange $partition_x 1 end] {
  create_blockage -soft -region [list [expr {$x - $channel_width}] $partition_y $x $partition_top]
}
create_blockage -soft -region [list [expr {[lindex $partition_x end] + $partition_width}] $partition_y $die_width $partition_top]

# Put each stripe's pixel pins right above and below the partition's own pins;
# stripe 3 enters on the notch's lower edge, inside the die
proc block_pin {name stripe} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    return "$bus\[[expr {30 * $stripe + $bit}]\]"
  }
  return "$name\[$stripe\]"
}
set pixel_pins {}
foreach mterm [$partition getMTerms] {
  if {[string match pix_* [$mterm getName]]} {
    lappend pixel_pins $mterm
  }
}
foreach name $partitions x $partition_x {
  set stripe [lsearch -exact $partitions $name]
  foreach mterm $pixel_pins {
    set box [$mterm getBBox]
    set pin_x [expr {$x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set pin [block_pin [$mterm getName] $stripe]
    if {[string match pix_out_* [$mterm getName]]} {
      place_pin -pin_name $pin -layer $signal_pin_layer -location [list $pin_x 0] -force_to_die_boundary
    } elseif {$pin_x < $notch_left} {
      place_pin -pin_name $pin -layer $signal_pin_layer -location [list $pin_x $die_height] -force_to_die_boundary
    } else {
      place_pin -pin_name $pin -layer $signal_pin_layer -location [list $pin_x [expr {$notch_bottom - 0.78}]] \
        -pin_size {0.2 0.72}
    }
  }
}

# Put the main clock and reset at the middle of the north edge
set middle [snap [expr {$die_width / 2}] 0.48]
place_pin_row {clk rst_n} $signal_pin_layer north $middle $pin_pitch

# Put the coefficient stream, JTAG and scan on the west edge, from the strip downwards
set west {}
foreach pattern {coef_* jtag_* scan_* test_mode} {
  set west [concat $west [port_names $pattern]]
}
place_pin_row $west $west_pin_layer west [expr {$die_height - $top - $west_pin_pitch}] [expr {-$west_pin_pitch}]

# Refuse a port that has no place yet
foreach bterm [$db_block getBTerms] {
  if {[[$bterm getNet] getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place"
  }
}
