# PRE_FILLCELL_TCL: the hard placement blockages go before filler placement, so that it fills every
# site of the rows but the process monitor's (flow/scripts/tap_band.tcl).
source $::env(KARIBA_FLOW)/tap_band.tcl
remove_placement_blockages [ord::get_db_block]
