# ECO stage on the routed block
source $::env(FLOW_DIR)/lib/flow.tcl
load_stage route {slow fast} 1 1
set_routing_layers -signal $signal_layers

# Edit the block, and route only what the edits touched
global_route -start_incremental
source $::env(FLOW_DIR)/$block/eco.tcl
detailed_placement
global_route -end_incremental
detailed_route -output_drc $block_dir/reports/eco_drc.rpt

# Repair the antennas that rerouted nets broke, and route the diodes
if {[check_antennas] > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_placement
  detailed_route -output_drc $block_dir/reports/eco_drc.rpt
}
global_connect

write_def $block_dir/eco.def
write_db $block_dir/eco.odb
read_extracted_parasitics {slow fast}
report_stage eco
