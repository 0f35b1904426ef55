# dmu_stripe power while idle
#
# The mbist run of the bench ends with a stretch in which the last frame has
# drained and only the TAP works: clocks at speed, reset released, the
# configuration loaded, no pixel valid and no coefficient word offered. At
# 6.061 ns the last output pixel leaves at 228,389 ns and the run ends at
# 245,231 ns, so the window starts 0.6 us after that pixel and ends before the
# run does, 2,640 cycles, over eight line times.
include = ["signoff/dmu_stripe.toml"]
name = "dmu_stripe"

[power]
workload = "test=mbist"
from_ns = 229000
to_ns = 245000
