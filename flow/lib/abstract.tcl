# Partition abstract
source $::env(FLOW_DIR)/lib/flow.tcl
load_stage $::env(VIEW_STAGE) slow
file mkdir $block_dir/views
write_abstract_lef -bloat_occupied_layers $block_dir/views/$block.lef
