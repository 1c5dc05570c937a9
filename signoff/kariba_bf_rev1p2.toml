include = "signoff/kariba_bf_rev1p2.base.toml"

# POWER
[power]
workload = "test=workload"

# DRC DECKS
# As in releases 1.0 and 1.1, the extra rules run on their own (kariba_bf_rev1p2_extra.toml).
[decks]
extra_rules = false

# FROZEN LAYOUT
# Release 1.2 is a metal-only ECO on release 1.1's final database: two mux inputs move from one tie cell
# of their pair to the other. Every cell, filler and tap stays where it is (base_layers), and the
# layers listed keep every wire, via and fill shape. The old wire of revision_value_1 ran on Metal3
# through Via2, so those two layers change by its removal; the new wires run on Metal2 and Via1.
[frozen]
start = "build/kariba_bf_rev1p1/results/ihp-sg13g2/kariba_bf/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["Metal4", "Metal5", "TopMetal1", "TopMetal2", "Via3", "Via4", "TopVia1", "TopVia2"]
reason = "a metal-only change: REVISION 0x0101 to 0x0102 through the spare tie cells"

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets rerouted: revision_value_0 and revision_value_1, and no other.
[[goal]]
figure = "nets_rerouted"
max = 2
