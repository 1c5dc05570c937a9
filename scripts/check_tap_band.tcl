# The pSD band check of the fill stage (flow/scripts/tap_band.tcl) on a database by itself:
#   DB=build/kariba_bf/results/ihp-sg13g2/kariba_bf/base/6_final.odb openroad -exit -no_init scripts/check_tap_band.tcl
# It ends with an error on any hole of one site in a pSD band along a VSS rail or any free stretch of one
# site between two cells of a row, and says so when there is none.
source [file join [file dirname [info script]] .. flow scripts tap_band.tcl]
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
  utl::error FLW 1009 "DB names no database"
}
read_db $::env(DB)
check_tap_band [ord::get_db_block] $::env(DB)
