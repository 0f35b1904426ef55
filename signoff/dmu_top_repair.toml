# dmu_top sign-off configuration of release 1.5: the node-row and BIST
# repair, made as an ECO on release 1.4's routed top with the repaired
# partition

include = ["signoff/dmu_top.limits.toml", "signoff/dmu_top_repair.design.toml", "signoff/dmu_top.common.toml"]
name = "dmu_top-repair"

# As for release 1.3.1, the top is signed off with the kit's main DRC rules,
# and signoff/dmu_top_repair_extra.toml runs it with the extra rules as well
[decks]
extra_rules = false
density = true
