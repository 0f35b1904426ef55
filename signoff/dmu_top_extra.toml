# dmu_top sign-off with the kit's extra DRC rules
#
# The same checks as signoff/dmu_top.toml, with the extra rules that a
# release of over 10,000 cells leaves out. They run in six parts of one core
# each, the longest an hour on this die, so this run has its own output
# folder and more time (make signoff-extra). It signs under the level's own
# name, whose recorded figures it shares.

include = ["signoff/dmu_top.limits.toml", "signoff/dmu_top.design.toml", "signoff/dmu_top.common.toml"]
name = "dmu_top"
patience = 5

[decks]
extra_rules = true
density = true
