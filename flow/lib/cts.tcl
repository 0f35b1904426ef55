# Clock tree stage
source $::env(FLOW_DIR)/lib/flow.tcl
load_stage place
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

source $::env(FLOW_DIR)/$block/clock.tcl
set_propagated_clock [all_clocks]
detailed_placement

# Read the constraints again with the tree built, so that port budgets follow
# it, and repair in every mode
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
save_stage cts
