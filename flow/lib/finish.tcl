# Finishing stage
source $::env(FLOW_DIR)/lib/flow.tcl
load_stage eco {slow fast} 1

# Fill the rows with fill cells alone, since decap cells break Metal1 spacing
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_verilog $block_dir/final.v
save_stage final
