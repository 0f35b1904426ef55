# dmu_top sign-off settings of release 1.5, which both the sign-off
# configuration and its run with the kit's extra DRC rules include

design = "designs/dmu_top_repair.json"

# The changed partition's views, GDS and sign-off report, and the at-speed
# period of clk in ns, which the constraints read as CLK_PERIOD
[vars]
stripe_views = "build/repair/dmu_stripe/views"
stripe_gds = "build/repair/dmu_stripe/final.gds"
stripe_report = "build/signoff/dmu_stripe-repair/report.json"
clk_period = "6.061"

# Synthesis of the repaired RTL, and the changed layout and its GDS
[files]
synth = "build/repair/dmu_top/repair_synth.v"
def = "build/repair/dmu_top/final.def"
gds = "build/repair/dmu_top/final.gds"

# The ECO starts from release 1.4's routed top and keeps its ports, pins,
# outline and every cell's place. Sign-off leaves fill cells out of the
# comparison, so the fill cells that the new cells replace are listed in the
# edit's summary (edit.json in the level's repair folder) and not here.
[frozen]
start = "build/guard/dmu_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# At most 2% of release 1.4's 11,734 placed cells added, and no start cell moved
[[goal]]
figure = "cells_added"
max = 234

[[goal]]
figure = "cells_moved"
max = 0

# BIST results on the TAP
[[crossing]]
scheme = "qualified"
from = ["u_mbist_seq.bist_result"]
reason = "BIST results, written only in the cycle that sets done and kept through rst_n, so that they are steady whenever the synchronized done can read 1, and captured on jtag_tck only with the synchronized done"
