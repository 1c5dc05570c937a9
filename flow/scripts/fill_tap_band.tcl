# POST_FILLCELL_TCL: closes the holes of one site that filler placement leaves in the pSD bands along
# the VSS rails (flow/scripts/tap_band.tcl), fails the stage if one stays, and writes the fill stage's
# database again, since the flow writes it before this hook.
source $::env(KARIBA_FLOW)/tap_band.tcl
set block [ord::get_db_block]
close_tap_band_holes $block [lindex $::env(FILL_CELLS) 0]
check_tap_band $block "filler placement"
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
