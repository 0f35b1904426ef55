# Parasitics of the final layout
source $::env(FLOW_DIR)/lib/flow.tcl
load_stage final {slow} 1

# Extract with the kit's nominal rules; the sign-off run scales them per corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
