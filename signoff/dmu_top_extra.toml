# dmu_top sign-off with the kit's extra DRC rules
#
# The same checks as signoff/dmu_top.toml, with the extra rules that a
# release of over 10,000 cells leaves out. They run on one core and take
# hours on this die, so this run has its own output folder and more time:
#   signoff run signoff/dmu_top_extra.toml --out build/signoff-extra/dmu_top

include = ["signoff/dmu_top.limits.toml", "signoff/dmu_top.design.toml"]
patience = 5

[decks]
extra_rules = true
