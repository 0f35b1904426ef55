# dmu_top sign-off configuration of release 1.4: the black-level guard, made
# as an ECO on release 1.3.1's routed top with the changed partition

include = ["signoff/dmu_top.limits.toml", "signoff/dmu_top.common.toml"]
name = "dmu_top-guard"
design = "designs/dmu_top_guard.json"

# The changed partition's views, GDS and sign-off report, and the at-speed
# period of clk in ns, which the constraints read as CLK_PERIOD
[vars]
stripe_views = "build/guard/dmu_stripe/views"
stripe_gds = "build/guard/dmu_stripe/final.gds"
stripe_report = "build/signoff/dmu_stripe-guard/report.json"
clk_period = "6.061"

# Synthesis of the patched RTL, and the changed layout and its GDS
[files]
synth = "build/guard/dmu_top/guard_synth.v"
def = "build/guard/dmu_top/final.def"
gds = "build/guard/dmu_top/final.gds"

# As for release 1.3.1, the top is signed off with the kit's main DRC rules
[decks]
extra_rules = false
density = true

# The ECO starts from release 1.3.1's routed top and keeps its ports, pins,
# outline and every cell's place. Sign-off leaves fill cells out of the
# comparison, so the fill cells that the new cells replace are listed in the
# edit's summary (edit.json in the level's guard folder) and not here.
[frozen]
start = "build/dmu_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# At most 2% of release 1.3.1's 11,676 placed cells added, and no start cell moved
[[goal]]
figure = "cells_added"
max = 233

[[goal]]
figure = "cells_moved"
max = 0

# BIST results on the TAP. rst_n clears them together with done, and the
# synchronized done follows up to two TCK edges later.
[[crossing]]
scheme = "qualified"
from = ["u_mbist_seq.bist_result"]
reason = "BIST results, held steady in the clk domain while done is set and captured on jtag_tck only with the synchronized done"
