# Routing stage
source $::env(FLOW_DIR)/lib/flow.tcl
load_stage cts {slow fast} 1
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Protect the partitions' inputs, at a level that holds partitions
if {[info exists partition_master]} {
  source $::env(FLOW_DIR)/lib/partition_diodes.tcl
}

# Drop the placement stage's congestion markers, which a route without
# overflow would otherwise write into its own report
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -verbose -congestion_report_file $block_dir/reports/route_congestion.rpt
repair_antennas -iterations 5 -ratio_margin 30
detailed_placement
detailed_route -output_drc $block_dir/reports/route_drc.rpt

# Save before extraction, which drops the router's patches
write_def $block_dir/route.def
write_db $block_dir/route.odb
read_extracted_parasitics {slow fast}
report_stage route
