# dmu_stripe sign-off configuration of release 1.4: the black-level guard,
# made as an ECO on release 1.3.1's routed partition

include = ["signoff/dmu_stripe.limits.toml", "signoff/dmu_stripe.sources.toml", "signoff/dmu_stripe.common.toml"]
name = "dmu_stripe-guard"
design = "designs/dmu_stripe_guard.json"

# At-speed period of clk in ns, which the constraints read as CLK_PERIOD
[vars]
clk_period = "6.061"

# Synthesis of the patched RTL, and the changed layout and its GDS. The
# supply pins are release 1.3.1's, so its feed points stand.
[files]
synth = "build/guard/dmu_stripe/guard_synth.v"
def = "build/guard/dmu_stripe/final.def"
gds = "build/guard/dmu_stripe/final.gds"

# The ECO starts from release 1.3.1's routed partition and keeps its ports,
# pins, outline and every cell's place. Sign-off leaves fill cells out of the
# comparison, so the fill cells that the new cells replace are listed in the
# edit's summary (edit.json in the level's guard folder) and not here.
[frozen]
start = "build/dmu_stripe/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# At most 2% of release 1.3.1's 25,750 placed cells added, and no start cell moved
[[goal]]
figure = "cells_added"
max = 515

[[goal]]
figure = "cells_moved"
max = 0

# The full-height frame on the patched RTL
[[fault]]
patch = "tests/faults/row_number_bit7.patch"
command = "make guard-bench-full-frame"
says = "full_frame: FAIL"

# Partition bench on the patched RTL, with the guard's own run
[[extra_bench]]
top = "dmu_stripe_tb"
files = ["build/guard/src/tb/dmu_tb_pkg.sv", "build/guard/src/tb/dmu_sram_fault.sv", "build/guard/src/tb/dmu_stripe_tb.sv"]
plusargs = ["+test=tall_frame", "+test=late_row", "+test=line_limit", "+test=mbist_fault", "+test=black_level"]
