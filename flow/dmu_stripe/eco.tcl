# dmu_stripe ECO edits

# Repair setup, then hold, on extracted wires in every mode
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
