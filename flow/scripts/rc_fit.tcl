# The same database timed at the slow corner with one parasitic source: RC_MODE = spef (sign-off's
# extraction), placement or global (the flow's estimates with the layer file RC_LAYERS). It writes the
# slack of the endpoints listed in RC_ENDPOINTS and the wire capacitance and resistance of every
# RC_SAMPLE-th net, for rc_fit.py to compare.
read_db $::env(RC_DB)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
source $::env(KARIBA_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
if {$::env(RC_MODE) eq "spef"} {
  read_spef $::env(RC_SPEF)
} else {
  source $::env(RC_LAYERS)
  if {$::env(RC_MODE) eq "global"} {
    source $::env(FASTROUTE_TCL)
    global_route -congestion_iterations 30 -allow_congestion
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# ENDPOINTS
set out [open $::env(RC_OUT).slack.tsv w]
set names [open $::env(RC_ENDPOINTS)]
while {[gets $names name] >= 0} {
  if {$name eq ""} continue
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    utl::error FLW 960 "Endpoint $name is not in the database."
  }
  set path [find_timing_paths -to $pin -path_delay max -group_path_count 1]
  if {$path eq ""} {
    utl::error FLW 961 "Endpoint $name has no timed path."
  }
  puts $out [format "%s\t%.4f" $name [get_property $path slack]]
}
close $names
close $out

# NETS
# Every RC_SAMPLE-th signal net in name order, and every clock net, with its driver's view of the
# wire: capacitance in fF from the parasitic network, and the half perimeter of its pins.
set step $::env(RC_SAMPLE)
array set scene_keys {}
set scene [sta::parse_scene_or_default scene_keys]
set out [open $::env(RC_OUT).nets.tsv w]
set index 0
set nets [lsort [lmap net [$block getNets] {$net getName}]]
foreach name $nets {
  set net [$block findNet $name]
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr index
  if {$type eq "SIGNAL" && $index % $step != 0} continue
  set sta_net [get_nets -quiet $name]
  if {$sta_net eq ""} continue
  set wire_cap [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
  set pin_cap [expr {[$sta_net pin_capacitance $scene max] * 1e15}]
  set box [$net getTermBBox]
  set hpwl [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
  puts $out [format "%s\t%s\t%d\t%.3f\t%.3f\t%.3f" $name $type \
    [llength [$net getITerms]] $hpwl $wire_cap $pin_cap]
}
close $out
utl::info FLW 962 "Wrote $::env(RC_OUT).slack.tsv and $::env(RC_OUT).nets.tsv."
