include = "signoff/kariba_bf.base.toml"

# POWER
# The power virus: back-to-back bursts of full-scale random carriers on all four branches. The window is
# the one in which every unit is busy, from the first combined burst to the last burst's end, which the
# workload run prints; before it the start-up PRS only writes estimates, and after it the chip drains.
[power]
workload = "test=workload"
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"

# DRC DECKS
# Sign-off's deck notes (the decks help) say that a release of over 10,000 cells leaves the kit's
# extra rules out. On run C's GDS they passed with no counted marker, but one of the six took 4 h 4 min
# (runs/run_c.rst), longer than a release run can wait; the main, density, front, back and wells decks
# run in every sign-off, and kariba_bf_extra.toml runs the extra rules once on the closing GDS.
[decks]
extra_rules = false
