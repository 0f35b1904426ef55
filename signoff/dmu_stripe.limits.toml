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

# Outline at RTL freeze: 466,999 um2 of cells and 148,465 um2 of SRAMs give a
# 2:1 core at 51% utilization, the lower edge of 52% within one point, of
# 1,553.6 x 776.8 um, and a die of 1,563.2 x 784.4 um with the frozen margins.
[[goal]]
figure = "die_area_um2"
max = 1226000.0
