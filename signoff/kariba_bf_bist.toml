include = "signoff/kariba_bf.base.toml"

# POWER
# March C- on all twelve macros at once, started by the pad. The workload makes about 0.7 macro accesses a
# cycle and this window twelve, so the grid is judged on both.
[power]
workload = "test=bist_pad"
from_ns = "bist_from_ns"
to_ns = "bist_to_ns"
