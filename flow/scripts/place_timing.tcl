# TIMING REPAIR
# Buffering at placement leaves many drivers at their smallest size, so setup is repaired here, before
# the clock tree, and the placed database's slack is the one the placement target is judged by.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose

# SUPPLY PINS
# Cells added since the grid, by repair, scan stitching and tie fanout, join the supply nets.
global_connect
