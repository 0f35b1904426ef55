# Global placement stage
source $::env(FLOW_DIR)/lib/flow.tcl
load_stage floorplan
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -timing_driven -routability_driven -density $placement_density

# Stitch the scan chains by the registers' places
source $::env(FLOW_DIR)/lib/scan_stitch.tcl
estimate_parasitics -placement

# Route globally to measure congestion
global_route -verbose -allow_congestion -congestion_report_file $block_dir/reports/gpl_congestion.rpt
save_stage gpl
