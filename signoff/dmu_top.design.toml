# dmu_top sign-off settings of release 1.3.1, which both the sign-off
# configuration and its run with the kit's extra DRC rules include

design = "designs/dmu_top.json"

# Partition views, layout and sign-off report. An early run can take the views
# of a partition that is not yet routed, with -D stripe_views=FOLDER.
[vars]
stripe_views = "build/dmu_stripe/views"
stripe_gds = "build/dmu_stripe/final.gds"
stripe_report = "build/signoff/dmu_stripe/report.json"
# At-speed period of clk in ns, which the constraints read as CLK_PERIOD:
# 6.061 for the 165 MHz grade; -D clk_period=7.299 times the 137 MHz grade
clk_period = "6.061"

# Synthesis, final layout and filled GDS from the flow
[files]
synth = "build/dmu_top/synth.v"
def = "build/dmu_top/final.def"
gds = "build/dmu_top/final.gds"

# BIST results on the TAP. rst_n clears them together with done, and the
# synchronized done follows up to two TCK edges later.
[[crossing]]
scheme = "qualified"
from = ["u_mbist_seq.bist_result"]
reason = "BIST results, held steady in the clk domain while done is set and captured on jtag_tck only with the synchronized done"
