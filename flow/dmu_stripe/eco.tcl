# dmu_stripe ECO edits

# Repair hold on extracted wires
repair_timing -hold -hold_margin $hold_margin
