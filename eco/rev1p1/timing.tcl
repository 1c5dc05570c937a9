# Slack of a database with its wires extracted, for the ECO's before and after figures. The slack of
# the ECO may not be worse than the release's where either misses, its new paths must meet, and it
# may not have more pins over their capacitance or slew limit than the release.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_TIMING_DB) 6_0_release.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(KARIBA_SDC)
set_propagated_clock [all_clocks]
source $::env(KARIBA_FLOW)/eco_parasitics.tcl
set tag $::env(ECO_TIMING_TAG)
eco_corner_parasitics $tag 1

# SLACK
set endpoints [get_pins -quiet {u_core.u_spi.shift_out*/D}]
if {[llength $endpoints] != 16} {
  utl::error FLW 980 "[llength $endpoints] shift_out D pins, not 16."
}
set figures [dict create]
dict set figures setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
dict set figures hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set revision_setup inf
set revision_hold inf
foreach pin $endpoints {
  set revision_setup [expr {min($revision_setup, [get_property $pin slack_max])}]
  set revision_hold [expr {min($revision_hold, [get_property $pin slack_min])}]
}
dict set figures capacitance_pins [sta::max_capacitance_violation_count]
dict set figures slew_pins [sta::max_slew_violation_count]
dict set figures revision_setup $revision_setup
dict set figures revision_hold $revision_hold
report_checks -path_delay max -to $endpoints -format full_clock_expanded -digits 3
report_checks -path_delay min -to $endpoints -format full_clock_expanded -digits 3
set file [open $::env(REPORTS_DIR)/6_eco_slack_$tag.txt w]
dict for {name value} $figures {
  puts $file [format "%s %.3f" $name $value]
}
close $file
utl::info FLW 981 "$tag (slack in ns): [join [lmap {name value} $figures {format "%s %.3f" $name $value}] {, }]."

# CHECK
if {$tag eq "eco"} {
  set release [dict create]
  set file [open $::env(REPORTS_DIR)/6_eco_slack_release.txt r]
  while {[gets $file line] >= 0} {
    dict set release {*}$line
  }
  close $file
  set broken {}
  foreach name {setup hold} {
    set before [dict get $release $name]
    set after [dict get $figures $name]
    if {$after < 0 && $after < $before} {
      lappend broken "$name $before to $after"
    }
  }
  foreach name {capacitance_pins slew_pins} {
    if {[dict get $figures $name] > [dict get $release $name]} {
      lappend broken "$name [dict get $release $name] to [dict get $figures $name]"
    }
  }
  foreach name {revision_setup revision_hold} {
    if {[dict get $figures $name] < 0} {
      lappend broken "$name [dict get $figures $name]"
    }
  }
  if {[llength $broken]} {
    utl::error FLW 982 "The ECO breaks timing: [join $broken {, }]."
  }
}
