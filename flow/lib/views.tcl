# Partition timing view of one corner
source $::env(FLOW_DIR)/lib/flow.tcl
set corner $::env(CORNER)

# Leave out the ports' driving cells, which write_timing_model would count into every arc
rename set_driving_cell {}
proc set_driving_cell {args} {}

load_stage $::env(VIEW_STAGE) $corner
estimate_parasitics -placement
file mkdir $block_dir/views
write_timing_model -corner $corner -library_name ${block}_$corner $block_dir/views/${block}_$corner.lib
