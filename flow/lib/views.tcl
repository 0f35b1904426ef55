# Partition timing view of one corner
source $::env(FLOW_DIR)/lib/flow.tcl
set corner $::env(CORNER)

# Leave out the ports' driving cells, which write_timing_model would count into every arc
rename set_driving_cell {}
proc set_driving_cell {args} {}

# Time a routed partition on its extracted wires and built tree
set stage $::env(VIEW_STAGE)
load_stage $stage $corner [expr {$stage in {cts route eco final}}]
if {$stage in {route eco final}} {
  # Extract as sign-off does, with the corner's capacitance scale
  read_extracted_parasitics [list $corner] $block_dir/views/parasitics_$corner
} else {
  estimate_parasitics -placement
}
file mkdir $block_dir/views
write_timing_model -corner $corner -library_name ${block}_$corner $block_dir/views/${block}_$corner.lib
