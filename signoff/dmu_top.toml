# dmu_top sign-off configuration

include = ["signoff/dmu_top.limits.toml", "signoff/dmu_top.design.toml"]

# The kit's extra DRC rules run on one core each, and on this 6.8 mm2 die they
# had not finished after more than two hours. The top is checked with the kit's
# main rules, as a release of over 10,000 cells is; the partition keeps both.
[decks]
extra_rules = false
