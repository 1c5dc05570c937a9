# ROUTED ECO, FIRST SESSION: EXTRACTION
# extract_parasitics drops the router's patches from the database in memory (sign-off found 19,256
# Min_Area markers on Metal2 to Metal4 of a database written after it), so the routed database is
# extracted in a session of its own, which writes the routed database with the route stage's filler
# cells joined to the supply nets, and the per-corner SPEF that the repair session reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route_pre_eco.odb
source $::env(KARIBA_FLOW)/eco_parasitics.tcl
eco_corner_parasitics routed
