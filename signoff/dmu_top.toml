# dmu_top sign-off configuration

include = ["signoff/dmu_top.limits.toml", "signoff/dmu_top.design.toml", "signoff/dmu_top.common.toml"]

# The kit's extra DRC rules take over an hour on this die, in parts of one
# core each, so the top is signed off with the kit's main rules, as a release
# of over 10,000 cells is, and signoff/dmu_top_extra.toml runs the whole
# sign-off with the extra rules as well (make signoff-extra). The partition
# keeps both here.
[decks]
extra_rules = false
density = true
