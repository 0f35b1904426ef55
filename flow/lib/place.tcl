# Placement stage
source $::env(FLOW_DIR)/lib/flow.tcl
load_stage gpl
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Buffer and repair the inputs that case analysis holds constant like any
# other net, since both steps pass constant nets over and a long one then
# breaks the slew limit. Later stages read the constraints afresh.
foreach mode [flow_modes] {
  set_mode $mode
  foreach port $constant_inputs {
    unset_case_analysis [get_ports $port]
  }
}
set_mode [lindex [flow_modes] 0]

# Buffer the ports, so that no port wire loads logic directly
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout, then legalize
repair_design
detailed_placement
improve_placement
check_placement -verbose

# Trace the scan chains again through the repair buffers
source $::env(FLOW_DIR)/lib/scan_chains.tcl
check_scan_chains
global_connect
estimate_parasitics -placement
save_stage place
