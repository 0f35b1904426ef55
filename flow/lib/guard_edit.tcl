# Black-level guard ECO on the released layout
source $::env(FLOW_DIR)/lib/flow.tcl
load_stage $::env(GUARD_FROM) {slow fast} 1 1
set_routing_layers -signal $signal_layers

# Add the new cells and connections, and route only what they touched
global_route -start_incremental
source $::env(GUARD_EDIT_TCL)
global_connect
global_route -end_incremental
detailed_route -output_drc $block_dir/reports/guard_edit_drc.rpt

# Check that the new cells are legal among the start cells
check_placement -verbose
set antenna_violations [check_antennas]
puts "guard_edit: $antenna_violations antenna violations"
if {$antenna_violations > 0} {
  error "guard_edit: $antenna_violations antenna violations on the rerouted nets"
}

# Trace the scan chains with the new registers, and write the chain file. The
# top's diodes beside the partitions' pins were added at routing, after the
# chains were first traced, and load the partitions' scan outputs: leave them
# out of the chains' loads.
source $::env(FLOW_DIR)/lib/scan_chains.tcl
rename net_loads net_loads_with_diodes
proc net_loads {net} {
  set loads {}
  foreach {load inverted} [net_loads_with_diodes $net] {
    if {[string match *dbITerm $load] && [[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    lappend loads $load $inverted
  }
  return $loads
}
check_scan_chains

write_verilog $block_dir/$::env(GUARD_TO).v
save_stage $::env(GUARD_TO)
