# dmu_stripe power while idle
#
# The mbist run of the bench ends with a stretch in which the last frame has
# drained and only the TAP works: clocks at speed, reset released, the
# configuration loaded, no pixel valid and no coefficient word offered. The
# window starts 0.4 us after the last output pixel and ends before the run
# does, so it spans 2,192 cycles, nearly seven line times.
include = ["signoff/dmu_stripe.toml"]
name = "dmu_stripe"

[power]
workload = "test=mbist"
from_ns = 248000
to_ns = 264000
