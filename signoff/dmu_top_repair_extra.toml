# dmu_top sign-off of release 1.5 with the kit's extra DRC rules
#
# The same checks as signoff/dmu_top_repair.toml, with the extra rules as
# well, in an output folder of its own (make repair-signoff-extra). It signs
# under the level's own name, whose recorded figures it shares.

include = ["signoff/dmu_top.limits.toml", "signoff/dmu_top_repair.design.toml", "signoff/dmu_top.common.toml"]
name = "dmu_top-repair"
patience = 5

[decks]
extra_rules = true
density = true
