# ANTENNAS WITH MARGIN
# The stage's own repair leaves no violation on the global routes, yet run B's detailed routes had 66
# nets over the ratio (runs/first_full_pass.rst), and repair after detailed routing is blocked
# (DPL-0036 with diodes, DRT-1010 with jumpers). Repair here once more against a ratio 30% below the
# rule's, so that the detailed routes' longer wires stay within it.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
global_connect

# GLOBAL ROUTE REPORT
# The global routes are only in memory here, so timing with their parasitics is reported now.
source $::env(KARIBA_FLOW)/stage_report.tcl
estimate_parasitics -global_routing
stage_report 5_1_grt
