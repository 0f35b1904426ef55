# dmu_stripe sign-off configuration

include = ["signoff/dmu_stripe.limits.toml", "signoff/dmu_stripe.sources.toml", "signoff/dmu_stripe.common.toml"]
design = "designs/dmu_stripe.json"

# At-speed period of clk in ns, which the constraints read as CLK_PERIOD:
# 6.061 for the 165 MHz grade; -D clk_period=7.299 times the 137 MHz grade
[vars]
clk_period = "6.061"

# Synthesis, final layout and filled GDS from the flow
[files]
synth = "build/dmu_stripe/synth.v"
def = "build/dmu_stripe/final.def"
gds = "build/dmu_stripe/final.gds"

# The full-height frame catches a loader that takes node rows from 128 up for
# rows 0 to 127, which the sign-off bench's short frames can't show
[[fault]]
patch = "tests/faults/row_number_bit7.patch"
command = "make bench-full-frame"
says = "full_frame: FAIL"

# Partition bench: BIST with stuck SRAM cells, a node row that arrives late,
# the line limit lowered in mid-line, and a 1,032-line frame with node rows
# up to 129
[[extra_bench]]
top = "dmu_stripe_tb"
files = ["tb/dmu_tb_pkg.sv", "tb/dmu_sram_fault.sv", "tb/dmu_stripe_tb.sv"]
plusargs = ["+test=tall_frame", "+test=late_row", "+test=line_limit", "+test=mbist_fault"]
