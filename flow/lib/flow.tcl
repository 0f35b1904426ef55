# Flow library

set block $::env(BLOCK)
set block_dir $::env(BLOCK_DIR)
file mkdir $block_dir/reports

# Read the Liberty views of some corners
proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach liberty $::env(LIBS_$corner) {
      read_liberty -corner $corner $liberty
    }
  }
}

# Read the technology, cells and macros
proc read_kit {corners} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_corners $corners
}

# Read the constraints in the flow's mode, and the wire values
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(RC_SCRIPT)
}

# Open a saved stage; behind a built tree the constraints are read again, so
# that port budgets follow the tree
proc load_stage {stage {corners {slow fast}} {tree_built 0}} {
  read_db $::block_dir/$stage.odb
  read_corners $corners
  read_constraints

  # Keep every port's buffer through the repairs, which otherwise take out
  # input buffers that they find idle, such as those of the resets
  set_opt_config -keep_port_buffers 1
  if {$tree_built} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
  }
  uplevel #0 [list source $::env(FLOW_DIR)/$::block/setup.tcl]
}

# Find the instances of a master, in name order
proc instances_of {master} {
  set names {}
  foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
    lappend names [get_full_name $cell]
  }
  return [lsort -dictionary $names]
}

# Save a stage as database and DEF, then report it
proc save_stage {stage} {
  write_def $::block_dir/$stage.def
  write_db $::block_dir/$stage.odb
  report_stage $stage
}

# Count cells and areas of the placed block
proc block_figures {} {
  set block [ord::get_db_block]
  set cells 0
  set registers 0
  set scan_registers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match sg13g2_decap* [$master getName]]} {
      continue
    }
    incr cells
    if {[$master isSequential] && [$master findMTerm Q] ne "NULL"} {
      incr registers
      if {[$master findMTerm SCD] ne "NULL"} {
        incr scan_registers
      }
    }
  }
  set areas [cell_areas]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set die [$block getDieArea]
  return [dict create \
    die_width_um [ord::dbu_to_microns [$die dx]] \
    die_height_um [ord::dbu_to_microns [$die dy]] \
    core_width_um [ord::dbu_to_microns [$core dx]] \
    core_height_um [ord::dbu_to_microns [$core dy]] \
    core_area_um2 $core_area \
    cells $cells \
    registers $registers \
    scan_registers $scan_registers \
    cell_area_um2 [dict get $areas cell] \
    macro_area_um2 [dict get $areas macro] \
    utilization_pct [expr {100.0 * ([dict get $areas cell] + [dict get $areas macro]) / $core_area}]]
}

# Write the figures of a stage as JSON, and print them
proc report_stage {stage {extra {}}} {
  set figures [dict merge [block_figures] $extra]
  if {[llength [all_clocks]] > 0} {
    dict set figures setup_wns_ns [format %.3f [expr {1e9 * [sta::worst_slack_cmd max]}]]
    dict set figures setup_tns_ns [format %.3f [expr {1e9 * [sta::total_negative_slack_cmd max]}]]
    dict set figures hold_wns_ns [format %.3f [expr {1e9 * [sta::worst_slack_cmd min]}]]
  }
  set lines {}
  dict for {name value} $figures {
    if {[string is double -strict $value]} {
      lappend lines "  \"$name\": [format %.6g $value]"
    } else {
      lappend lines "  \"$name\": \"$value\""
    }
    puts [format "%-24s %s" $name $value]
  }
  set file [open $::block_dir/reports/$stage.json w]
  puts $file "{\n[join $lines ",\n"]\n}"
  close $file
}

# Area of standard cells and of macros in the netlist
proc cell_areas {} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match sg13g2_decap* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [dict create cell $cell_area macro $macro_area]
}

# Round a length in microns down to a multiple of a step
proc snap {length step} {
  return [expr {floor($length / $step + 1e-6) * $step}]
}

# Make tracks on the cells' grid: 0.48 um across and 0.42 um along the rows
# on Metal1 to Metal5, since the kit's own tracks miss the cell pins
proc make_block_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Ports that match a pattern, in bus order
proc port_names {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Place pins in a row along one die edge from a start position; returns the next position
proc place_pin_row {names layer side start pitch} {
  set die [[ord::get_db_block] getDieArea]
  set position $start
  foreach name $names {
    switch $side {
      north {set location [list $position [ord::dbu_to_microns [$die yMax]]]}
      south {set location [list $position [ord::dbu_to_microns [$die yMin]]]}
      west {set location [list [ord::dbu_to_microns [$die xMin]] $position]}
      east {set location [list [ord::dbu_to_microns [$die xMax]] $position]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}
