# Trial: the changed nets routed in the patched database itself, with no net held and no rule lifted.
# Every net keeps its wires and loses its guides; the changed nets get box guides on Metal1 and Metal2.
# The DEF that it writes is compared with the patched DEF by scripts/def_nets_diff.py.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_patched.odb 6_0_release.sdc
source [file join [file dirname [file normalize [info script]]] .. procs.tcl]
set block [ord::get_db_block]
set names [split [string trim [read [set file [open $::env(RESULTS_DIR)/6_eco_nets.txt r]]]] \n]
close $file
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    $net clearGuides
  }
}
foreach name $names {
  box_guides [$block findNet $name] {Metal1 Metal2}
}
detailed_route -output_drc $::env(REPORTS_DIR)/6_trial_direct_drc.rpt -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1
orfs_write_db $::env(RESULTS_DIR)/6_trial_direct.odb
write_def $::env(RESULTS_DIR)/6_trial_direct.def
