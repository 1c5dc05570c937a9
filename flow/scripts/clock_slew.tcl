# Register and clock-gate clock pins over CS_LIMIT ns of slew at the typical corner, with sign-off's
# typical extraction CS_SPEF of the database CS_DB and the flow SDC: for each, its driving buffer, the
# buffer's load count and the distance between them. Writes CS_OUT.
read_db $::env(CS_DB)
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
source $::env(KARIBA_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CS_SPEF)
set block [ord::get_db_block]
set out [open $::env(CS_OUT) w]
set over 0
set pins 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if {$pin eq "" || $pin eq "NULL"} continue
  incr pins
  set slew [get_property $pin slew_max]
  if {$slew <= $::env(CS_LIMIT)} continue
  incr over
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq ""} {
    utl::error FLW 968 "No driver on the clock net of [$inst getName]."
  }
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] dx dy
  puts $out [format "%s\t%.1f\t%s\t%d\t%.0f" [$inst getName] [expr {$slew * 1000}] [$driver getName] \
    [expr {[llength [$net getITerms]] - 1}] [ord::dbu_to_microns [expr {abs($x - $dx) + abs($y - $dy)}]]]
}
close $out
if {$pins == 0} {
  utl::error FLW 969 "No clock pin found in $::env(CS_DB)."
}
utl::info FLW 971 "$over of $pins clock pins over $::env(CS_LIMIT) ns written to $::env(CS_OUT)."
