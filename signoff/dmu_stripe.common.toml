# dmu_stripe sign-off settings shared by release 1.3.1 and the guard ECO

# Modes, main mode first
[[mode]]
name = "func"
sdc = ["constraints/dmu_stripe.sdc"]
vars = { CLK_PERIOD = "$clk_period" }

[[mode]]
name = "shift"
sdc = ["constraints/dmu_stripe.sdc"]
vars = { CLK_PERIOD = "$clk_period" }

[[mode]]
name = "capture"
sdc = ["constraints/dmu_stripe.sdc"]
vars = { CLK_PERIOD = "$clk_period" }

[[mode]]
name = "mbist"
sdc = ["constraints/dmu_stripe.sdc"]
vars = { CLK_PERIOD = "$clk_period" }

# Main clock at 165 MHz in mode func
[[goal]]
figure = "period_clk_ns"
max = 6.061

# Node-row banks
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Port budgets at the partition boundary. Pixel ports have the block's
# budgets plus the top's wire (0.7 ns in, 0.35 ns out), and the top takes 60%
# of the period on the interfaces that it drives.
[[timing.port]]
name = ["pix_in_*"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["pix_out_*"]
output_ns = [0.0, 4.0]
load_ff = 20.0

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n is asserted asynchronously and released through the partition's own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizer, so that the tester controls every register's reset directly"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into five chains after the floorplan, and the RTL has only their ports"

# The kit's density rules, on the filled GDS
[decks]
density = true

# Supply feeds: the top's TopMetal2 buses join the partition's TopMetal1
# supply pins at their south ends, so the drop is measured from there. The
# points are in signoff/dmu_stripe.sources.toml, written from the final DEF by
# scripts/power_sources.py.
[power]
mode = "func"
