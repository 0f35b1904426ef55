# Netlist of a saved stage
source $::env(FLOW_DIR)/lib/flow.tcl
read_db $block_dir/$::env(NETLIST_STAGE).odb
write_verilog $::env(NETLIST_FILE)
