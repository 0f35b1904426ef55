# Floorplan stage
source $::env(FLOW_DIR)/lib/flow.tcl
read_kit {slow fast}
read_verilog $block_dir/synth.v
link_design $block
read_constraints
source $::env(FLOW_DIR)/$block/setup.tcl

# Replace the registers before sizing, so that the core counts the scan registers
source $::env(FLOW_DIR)/lib/scan_swap.tcl
source $::env(FLOW_DIR)/$block/floorplan.tcl
set_routing_layers -signal $signal_layers

# Give each tied scan input a tie cell of its own
repair_tie_fanout -separation 1 $tie_low_cell/$tie_low_pin

source $::env(FLOW_DIR)/$block/power.tcl
save_stage floorplan
