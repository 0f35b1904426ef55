# dmu_top: the block, with four dmu_stripe partitions

kind = "block"
kit = "ihp-sg13g2"

# About 12,000 cells are planned at this level; the bar is twice that.
cells = 24000

# Static drop at the workload's power: this level's share of the 1.6%
# (2% at 1.25 times the workload's power) that it shares with dmu_stripe.
[limits]
ir_drop_pct = 0.9

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Clocks in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["coef_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Clocks in the at-speed modes
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist", "jtag"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["coef_clk"]
modes = ["func", "capture", "mbist", "jtag"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.22]

# JTAG clock in every mode
[[timing.clock]]
name = ["jtag_tck"]
modes = ["func", "shift", "capture", "mbist", "jtag"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

# Pixel input stream
[[timing.port]]
name = ["pix_in_*"]
modes = ["func", "shift", "capture", "mbist", "jtag"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# Pixel output to the source-driver line latch
[[timing.port]]
name = ["pix_out_*"]
modes = ["func", "shift", "capture", "mbist", "jtag"]
output_ns = [0.0, 3.65]
load_ff = 20.0

# Coefficient and configuration stream
[[timing.port]]
name = ["coef_in_*"]
modes = ["func", "shift", "capture", "mbist", "jtag"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Scan ports at half the shift period
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# JTAG output: IEEE 1149.1 changes TDO on the falling edge of TCK, and it is
# sampled on the next rising edge, so its window is half a period. It gets
# half of that window, as the other JTAG ports get half a period.
[[timing.port]]
name = ["jtag_tdo"]
modes = ["func", "shift", "capture", "mbist", "jtag"]
output_ns = [0.0, 12.5]

# JTAG ports at half the TCK period
[[timing.port]]
name = ["jtag_*"]
modes = ["func", "shift", "capture", "mbist", "jtag"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every port: driver and load; half the period where no entry above applies
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture", "mbist", "jtag"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput of the full-rate workload, in Mpixel/s for the four stripes
[[goal]]
figure = "bench_mpixel_per_s"
min = 548.0

# Outline at RTL freeze: the bounding box of the L, four partitions at their
# largest outline above, with the frozen channels, margins, corridor and strip
# (6,352.7 x 1,075.4 um).
[[goal]]
figure = "die_area_um2"
max = 6832000.0
