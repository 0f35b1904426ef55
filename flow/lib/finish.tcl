# Finishing stage, saved as final, or under the name given in FINISH_STAGE
source $::env(FLOW_DIR)/lib/flow.tcl
load_stage eco {slow fast} 1
set finish_stage [expr {[info exists ::env(FINISH_STAGE)] ? $::env(FINISH_STAGE) : "final"}]

# Fill the rows with fill cells alone, since decap cells break Metal1 spacing
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_verilog $block_dir/$finish_stage.v
save_stage $finish_stage
