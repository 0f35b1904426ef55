# Synthesis script
set design $::env(DESIGN)
set_thread_count $::env(NUM_THREADS)

# Read the libraries, slow standard cells first for the units
foreach liberty $::env(LIB_FILES) {
  read_liberty $liberty
}
read_lef $::env(LEF_FILES)
set_dont_use $::env(DONT_USE_CELLS)

# Keep every register of the source, stored at its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_slang -top $design {*}$::env(RTL_FILES)
link_design $design

# Keep the instantiated clock gates, also those that are always enabled
set gates [get_cells -hierarchical -quiet -filter "ref_name == $::env(CLOCK_GATE_CELL)"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# Read the constraints in the main mode
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

# Build, report and write, with the inner stages beside the netlist to guide the
# equivalence check
synthesize -stages [file dirname $::env(NETLIST)]/stages
report_results
report_cell_usage
write_netlist $::env(NETLIST)
