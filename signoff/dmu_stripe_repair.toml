# dmu_stripe sign-off configuration of release 1.5: the node-row repair,
# made as an ECO on release 1.4's routed partition

include = ["signoff/dmu_stripe.limits.toml", "signoff/dmu_stripe.sources.toml", "signoff/dmu_stripe.common.toml"]
name = "dmu_stripe-repair"
design = "designs/dmu_stripe_repair.json"

# At-speed period of clk in ns, which the constraints read as CLK_PERIOD
[vars]
clk_period = "6.061"

# Synthesis of the repaired RTL, and the changed layout and its GDS. The
# supply pins are release 1.3.1's, so its feed points stand.
[files]
synth = "build/repair/dmu_stripe/repair_synth.v"
def = "build/repair/dmu_stripe/final.def"
gds = "build/repair/dmu_stripe/final.gds"

# The ECO starts from release 1.4's routed partition and keeps its ports,
# pins, outline and every cell's place. Sign-off leaves fill cells out of the
# comparison, so the fill cells that the new cells replace are listed in the
# edit's summary (edit.json in the level's repair folder) and not here.
[frozen]
start = "build/guard/dmu_stripe/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# At most 2% of release 1.4's 25,955 placed cells added, and no start cell moved
[[goal]]
figure = "cells_added"
max = 519

[[goal]]
figure = "cells_moved"
max = 0

# The full-height frame on the repaired RTL
[[fault]]
patch = "tests/faults/row_number_bit7.patch"
command = "make repair-bench-full-frame"
says = "full_frame: FAIL"

# Partition bench on the repaired RTL
[[extra_bench]]
top = "dmu_stripe_tb"
files = ["build/repair/src/tb/dmu_tb_pkg.sv", "build/repair/src/tb/dmu_sram_fault.sv", "build/repair/src/tb/dmu_stripe_tb.sv"]
plusargs = ["+test=tall_frame", "+test=late_row", "+test=line_limit", "+test=mbist_fault", "+test=black_level"]
