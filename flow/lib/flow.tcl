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

# Modes that the flow times and repairs, the main mode first: every mode that
# sign-off times at the level (FLOW_MODES), else the main mode alone
proc flow_modes {} {
  if {[info exists ::env(FLOW_MODES)] && [llength $::env(FLOW_MODES)] > 0} {
    return $::env(FLOW_MODES)
  }
  return [list $::env(SIGNOFF_MODE)]
}

# Read the constraints of each flow mode, in a mode of the timer of its own
proc read_modes {} {
  foreach mode [flow_modes] {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $mode $::env(SDC_FILE)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  set ::SIGNOFF_MODE [lindex [flow_modes] 0]
  set_mode [lindex [flow_modes] 0]
}

# Give each mode after the main one a scene for each corner; the main mode
# times the corners themselves. With parasitics named by corner, each scene
# takes its corner's.
proc define_mode_scenes {corners {spef_names {}}} {
  foreach mode [lrange [flow_modes] 1 end] {
    foreach corner $corners {
      set options [list -mode $mode -liberty $::env(LIBS_$corner)]
      if {[dict exists $spef_names $corner]} {
        lappend options -spef [dict get $spef_names $corner]
      }
      define_scene ${mode}_$corner {*}$options
    }
  }
  set_mode [lindex [flow_modes] 0]
}

# Capacitance of each corner against the kit's nominal rules, and the
# resistance of each via cut in ohms, as sign-off extracts them
set ::capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
set ::via_ohms {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Read the constraints in the flow's modes, and the wire values
proc read_constraints {{corners {slow fast}}} {
  read_modes
  define_mode_scenes $corners
  source $::env(RC_SCRIPT)
  record_platform_wire_values
  set_estimate_scales $corners
}

# Scale the estimates' capacitance to each corner's, and set the vias'
# resistance, as sign-off extracts
proc set_estimate_scales {corners} {
  foreach {layer ohms} $::via_ohms {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
  foreach corner $corners {
    set scale [dict get $::capacitance_scale $corner]
    foreach {layer resistance capacitance} $::platform_layer_rc {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $scale}]
    }
    foreach {kind resistance capacitance} $::platform_wire_rc {
      set_wire_rc -corner $corner $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }
}

# Set each via cut's resistance in the technology for extraction, since its
# LEF gives one only for Cont
proc set_via_resistance {} {
  foreach {layer ohms} $::via_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# Extract the routed wires as sign-off does: the vias' resistance set in the
# technology, the kit's nominal rules, and one copy of the result for each
# corner with its capacitance scaled. Each corner's copy times the main mode's
# scene of that corner and, by name, the scenes of the other modes.
proc read_extracted_parasitics {corners {spef_dir {}}} {
  if {$spef_dir eq ""} {
    set spef_dir $::block_dir/parasitics
  }
  file mkdir $spef_dir
  set_via_resistance
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_dir/nominal.spef
  set names {}
  foreach corner $corners {
    set scale [dict get $::capacitance_scale $corner]
    set in [open $spef_dir/nominal.spef]
    set out [open $spef_dir/$corner.spef w]
    set scaled 0
    while {[gets $in line] >= 0} {
      if {!$scaled && $line eq "*C_UNIT 1 PF"} {
        set line "*C_UNIT $scale PF"
        set scaled 1
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$scaled} {
      error "read_extracted_parasitics: $spef_dir/nominal.spef has no C_UNIT of 1 PF"
    }
    read_spef -corner $corner $spef_dir/$corner.spef
    read_spef -name spef_$corner $spef_dir/$corner.spef
    dict set names $corner spef_$corner
  }
  return $names
}

# Open a saved stage in the flow's modes; behind a built tree the constraints
# are read with the tree's latency, so that port budgets follow it. With
# extracted = 1 the caller reads extracted parasitics, which define the other
# modes' scenes.
proc load_stage {stage {corners {slow fast}} {tree_built 0} {extracted 0}} {
  read_db $::block_dir/$stage.odb
  read_corners $corners
  if {$tree_built} {
    set ::clock_tree_built 1
  }
  read_modes
  if {!$extracted} {
    define_mode_scenes $corners
  }
  source $::env(RC_SCRIPT)
  record_platform_wire_values
  set_estimate_scales $corners

  # Keep every port's buffer through the repairs, which otherwise take out
  # input buffers that they find idle, such as those of the resets
  set_opt_config -keep_port_buffers 1
  uplevel #0 [list source $::env(FLOW_DIR)/$::block/setup.tcl]
  if {$extracted} {
    define_mode_scenes $corners [read_extracted_parasitics $corners]
  }
}

# Keep the platform's wire values, which the corner scales multiply
proc record_platform_wire_values {} {
  set ::platform_layer_rc {}
  set ::platform_wire_rc {}
  set file [open $::env(RC_SCRIPT)]
  while {[gets $file line] >= 0} {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      lappend ::platform_layer_rc $layer $resistance $capacitance
    } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
      lappend ::platform_wire_rc $kind $resistance $capacitance
    }
  }
  close $file
  if {[llength $::platform_layer_rc] == 0 || [llength $::platform_wire_rc] == 0} {
    error "record_platform_wire_values: no layer or wire values read from $::env(RC_SCRIPT)"
  }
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
