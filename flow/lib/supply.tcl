# Supply ECO stage: changes only supply metal of the level's base layout
source $::env(FLOW_DIR)/lib/flow.tcl
load_stage base {slow fast} 1
source $::env(FLOW_DIR)/$block/supply.tcl

# Each rail must still reach every cell and macro pin from its pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_verilog $block_dir/final.v
save_stage final
