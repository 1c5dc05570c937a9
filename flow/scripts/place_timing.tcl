# TIMING REPAIR
# Buffering at placement leaves many drivers at their smallest size, so setup is repaired here, before
# the clock tree, and the placed database's slack is the one the placement target is judged by. The SDC
# is read again first because its scan exceptions name the lockup latches that stitching added.
source $::env(KARIBA_SDC)
# The stock detailed placement step loads the platform's wire values after the hooks' file.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
# The pin strips moved read gates, capture flops and clock gates after the stage's own repair, so
# slew and capacitance are repaired again on the nets that now reach them.
repair_design_helper
repair_timing -setup -repair_tns $::env(PLACE_REPAIR_TNS) -match_cell_footprint -verbose
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose

# SUPPLY PINS
# Cells added since the grid, by repair, scan stitching and tie fanout, join the supply nets.
global_connect
