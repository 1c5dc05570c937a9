# GLOBAL ROUTE REPORT
# The global routes are only in memory here, so timing with their parasitics is reported now.
source $::env(KARIBA_FLOW)/stage_report.tcl
estimate_parasitics -global_routing
stage_report 5_1_grt
