include = "signoff/kariba_bf_rev1p1.base.toml"

# POWER
[power]
workload = "test=workload"

# DRC DECKS
# As in release 1.0, the extra rules run on their own (kariba_bf_rev1p1_extra.toml).
[decks]
extra_rules = false

# FROZEN LAYOUT
# Release 1.1 is an ECO on release 1.0's final database. Its new cells take sites that only filler
# cells held, and those fillers are replaced, which this check does not count.
[frozen]
start = "build/kariba_bf/results/ihp-sg13g2/kariba_bf/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# ECO TARGETS
# Cells added: 6 decode gates, 16 muxes and the 16 tie cells that drive them. The 16 spare tie cells
# and the diodes connect no logic, and the check does not count them.
[[goal]]
figure = "cells_added"
max = 38

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets rerouted: 68 nets of the register (16 old D nets, 16 mux outputs, 16 tie nets, 14 register
# outputs, 6 decode nets), up to 10 antenna nets (the script stops beyond ten diodes), up to 20 nets
# beside them that a later routing round takes up (it stops beyond twenty), and the clock nets whose
# rule is lifted while the router works, which it writes back with the same shapes (61 have a rule).
[[goal]]
figure = "nets_rerouted"
max = 159
