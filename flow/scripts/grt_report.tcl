# ANTENNAS WITH MARGIN
# The stage's own repair leaves no violation on the global routes, yet run B's detailed routes had 66
# nets over the ratio (runs/first_full_pass.rst), and repair after detailed routing is blocked
# (DPL-0036 with diodes, DRT-1010 with jumpers). Repair here once more against a ratio 30% below the
# rule's, so that the detailed routes' longer wires stay within it.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

# A repair that ends with a net it cannot mend leaves the nets of its last diodes marked for new
# parasitics, and the next repair then stops (EST-0104) although the global-route estimate has run.
# A placement estimate clears the marks, and the global-route estimate replaces its values.
estimate_parasitics -placement

# REPAIR AFTER THE DIODES
# The diodes load the long nets into the macros after the stage's own repair, and run D's routed macro
# inputs then had 14 edges of up to 0.65 ns against 0.595 ns. Slew and capacitance are repaired again
# on the global routes. The diodes also count as fanout here, so that repair puts single-strength
# fanout buffers on nets that were timed without them (run E's first global route: -0.31 to -0.77 ns,
# a sg13g2_buf_1 driving 234 fF on the worst path), and timing is repaired after it.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect

# GLOBAL ROUTE REPORT
# The global routes are only in memory here, so timing with their parasitics is reported now.
source $::env(KARIBA_FLOW)/stage_report.tcl
estimate_parasitics -global_routing
stage_report 5_1_grt
