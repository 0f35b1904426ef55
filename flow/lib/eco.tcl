# ECO stage on the finished block
source $::env(FLOW_DIR)/lib/flow.tcl
load_stage final {slow fast} 1
set_routing_layers -signal $signal_layers
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Edit the block, and route only what the edits touched
remove_fillers
global_route -start_incremental
source $::env(FLOW_DIR)/$block/eco.tcl
detailed_placement
global_route -end_incremental
detailed_route -output_drc $block_dir/reports/eco_drc.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

write_def $block_dir/eco.def
write_db $block_dir/eco.odb
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_stage eco
