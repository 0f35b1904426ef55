# dmu_top power while idle
#
# The window of signoff/dmu_stripe_idle.toml: the end of the bench's mbist
# run, with the configuration loaded and no pixel or coefficient word in
# flight. Each partition counts with the power of its own idle run, which
# make signoff-idle adds as power.macro_mw in a copy of this file under build/.
include = ["signoff/dmu_top.toml"]
name = "dmu_top"

[power]
workload = "test=mbist"
from_ns = 229000
to_ns = 245000
