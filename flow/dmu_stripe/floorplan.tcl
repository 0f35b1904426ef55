# dmu_stripe floorplan

# Size the core from the cells after scan replacement, with room for tree and repair
set areas [cell_areas]
set logic_area [expr {[dict get $areas cell] * (1.0 + $placement_growth)}]
set core_area [expr {($logic_area + [dict get $areas macro]) / $target_utilization}]
set core_width [expr {sqrt($core_area * $core_aspect)}]
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, core %.0f um2 at %.0f%%" \
  [dict get $areas cell] [dict get $areas macro] $core_area [expr {100 * $target_utilization}]]

# Find the SRAMs, in bank order
set srams [instances_of $sram_master]
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_row [expr {[llength $srams] * $sram_width + ([llength $srams] - 1) * $sram_gap}]

# Widen the core where the SRAM row needs more than the area gives
set least_width [expr {$sram_row + 2 * $sram_halo}]
if {$core_width < $least_width} {
  puts [format "floorplan: core widened from %.1f to %.1f um for the SRAM row" $core_width $least_width]
  set core_width $least_width
}
set core_width [snap [expr {$core_width + 0.479}] 0.48]
set core_height [snap [expr {$core_width / $core_aspect + 3.779}] 3.78]

# Make the die, rows and tracks
lassign $core_margin bottom top left right
set die_width [expr {$core_width + $left + $right}]
set die_height [expr {$core_height + $bottom + $top}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $left $bottom [expr {$left + $core_width}] [expr {$bottom + $core_height}]]
make_block_tracks

# Place the SRAMs in a row on the south edge, mirrored so that their pins face north
set sram_x [snap [expr {$left + ($core_width - $sram_row) / 2}] 0.48]
foreach name $srams {
  place_macro -macro_name $name -location [list $sram_x $bottom] -orientation MX
  set sram_x [expr {$sram_x + $sram_width + $sram_gap}]
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Put the pixel outputs between the first two SRAMs, on the south edge
set first [[[ord::get_db_block] findInst [lindex $srams 0]] getBBox]
set second [[[ord::get_db_block] findInst [lindex $srams 1]] getBBox]
set channel_middle [expr {([ord::dbu_to_microns [$first xMax]] + [ord::dbu_to_microns [$second xMin]]) / 2}]
set pixel_outputs [concat [port_names pix_out_valid] [port_names pix_out_sof] [port_names pix_out_data*]]
set start [snap [expr {$channel_middle - [llength $pixel_outputs] * $pixel_pin_pitch / 2}] 0.48]
place_pin_row $pixel_outputs $signal_pin_layer south $start $pixel_pin_pitch

# Put the clock at the middle of the north edge
set middle [snap [expr {$die_width / 2}] 0.48]
place_pin -pin_name clk -layer $signal_pin_layer -location [list $middle $die_height] -force_to_die_boundary

# Put the control, test and pixel inputs on the north edge from its west end
set north {}
foreach pattern {ld_* cfg_* seq_* bist_* scan_* test_mode pix_in_*} {
  set north [concat $north [port_names $pattern]]
}
foreach name [port_names *] {
  if {$name ni $north && $name ni $pixel_outputs && $name ne "clk"} {
    lappend north $name
  }
}
set end [place_pin_row $north $signal_pin_layer north [expr {$left + $pin_pitch}] $pin_pitch]
if {$end > $middle - $pin_pitch} {
  error "floorplan: north pins reach the clock pin at $middle um"
}
