# Parasitics of the final layout
source $::env(FLOW_DIR)/lib/flow.tcl
load_stage final {slow} 1

# Extract with the kit's nominal rules and the vias' resistance as sign-off
# takes it; the flat checks scale the capacitance per corner, as sign-off does
set_via_resistance
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
