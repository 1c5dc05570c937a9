# The fill stage's pSD band steps on a placed database (DB): with the hard placement blockages removed
# and the fillers placed, check_tap_band must pass; with one filler between two cells taken out again,
# it must fail. Prints PASS or FAIL and ends with an error on FAIL.
source [file join [file dirname [info script]] .. .. flow scripts tap_band.tcl]
read_db $::env(DB)
set block [ord::get_db_block]
remove_placement_blockages $block
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
close_tap_band_holes $block sg13g2_fill_1
if {[catch {check_tap_band $block "placed database with fillers"} problem]} {
  puts "FAIL: the check failed on the filled database: $problem"
  exit 1
}
# a one-site filler with a cell of the row on both sides
set cells [tap_band_cells $block]
set taken ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_fill_1"} continue
  set box [$inst getBBox]
  set left 0
  set right 0
  foreach span [dict get $cells [$box yMin]] {
    if {[lindex $span 1] == [$box xMin]} { set left 1 }
    if {[lindex $span 0] == [$box xMax]} { set right 1 }
  }
  if {$left && $right} {
    set taken [$inst getName]
    odb::dbInst_destroy $inst
    break
  }
}
if {$taken eq ""} {
  puts "FAIL: no one-site filler between two cells to take out"
  exit 1
}
if {![catch {check_tap_band $block "one filler ($taken) taken out"}]} {
  puts "FAIL: the check passed with $taken taken out"
  exit 1
}
puts "PASS: check_tap_band passed on the filled database and failed with $taken taken out"
