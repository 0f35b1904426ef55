# dmu_stripe: the stripe partition, hardened and placed four times in dmu_top

kind = "block"
kit = "ihp-sg13g2"

# About 17,000 cells are planned; the bar is twice that, since synthesis
# settings alone move the count by half.
cells = 34000

# Static drop at the workload's power. The specification allows 2% per rail
# at 1.25 times that power (1.6% at the workload's power), shared with the
# top level, whose drop adds to this one.
[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Main clock in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Main clock in the at-speed modes
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.22]
