include = "signoff/kariba_bf_rev1p2.base.toml"

# POWER
# March C- on all twelve macros at once, started by the pad. The workload makes about 0.7 macro accesses a
# cycle and this window twelve, so the grid is judged on both.
[power]
workload = "test=bist_pad"
