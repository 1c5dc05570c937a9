include = "signoff/kariba_bf_rev1p2.base.toml"
name = "kariba_bf_rev1p2_extra"

# DRC WITH THE EXTRA RULES
# The kit's extra rules on the closing GDS, run once in the background with --only drc, since they take
# over four hours on this die (runs/run_c.rst).
[decks]
extra_rules = true
