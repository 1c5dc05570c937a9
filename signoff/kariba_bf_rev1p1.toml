include = "signoff/kariba_bf_rev1p1.base.toml"

# POWER
[power]
workload = "test=workload"

# DRC DECKS
# As in release 1.0, the extra rules run on their own (kariba_bf_rev1p1_extra.toml).
[decks]
extra_rules = false

# FROZEN LAYOUT
# Release 1.1 is an ECO on release 1.0's final database. Its new cells take sites that filler cells
# held, so those fillers are removed and the rest of their sites filled again.
[frozen]
start = "build/kariba_bf/results/ihp-sg13g2/kariba_bf/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["FILLER_*"]
reason = "Fillers of release 1.0 that the ECO's new cells displace"
