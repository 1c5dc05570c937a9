source [file dirname [info script]]/common.tcl

set mode [setting VIEWS_MODE]
read_corner typ_1p20V_25C
read_verilog [readable [setting VIEWS_NETLIST]]
link_design $design

# CONSTRAINTS
# The mode's own files are sourced from the root of the committed files, where their paths start, and
# written out as one file. The standalone file is read with read_sdc.
if {[info exists ::env(VIEWS_SDC_SOURCE)]} {
  source [readable $::env(VIEWS_SDC_SOURCE)]
} else {
  read_sdc [readable [setting VIEWS_SDC]]
}
write_sdc -no_timestamp [setting VIEWS_SDC_OUT]
pass "$mode: [llength [all_clocks]] clocks, written to [file tail $::env(VIEWS_SDC_OUT)]"

# FINGERPRINT
# Clocks, every endpoint's setup and hold slack and the design-rule violators, on the netlist without
# parasitics. Two sessions whose constraints hold the same give the same text.
set out [open [setting VIEWS_FINGERPRINT] w]
sta::redirect_string_begin
report_clock_properties
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts $out [sta::redirect_string_end]
set unconstrained 0
foreach pin [sta::endpoints] {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup eq "INF" && $hold eq "INF"} {
    incr unconstrained
  }
  lappend lines "[get_full_name $pin] $setup $hold"
}
puts $out [join [lsort $lines] \n]
close $out
pass "$mode: [llength $lines] endpoints, $unconstrained of them without a check"

# COMPARISON
if {[info exists ::env(VIEWS_FINGERPRINT_REFERENCE)]} {
  set reference [split [string trim [read [open [readable $::env(VIEWS_FINGERPRINT_REFERENCE)]]]] \n]
  set here [split [string trim [read [open $::env(VIEWS_FINGERPRINT)]]] \n]
  set differing 0
  for {set i 0} {$i < max([llength $reference], [llength $here])} {incr i} {
    if {[lindex $reference $i] ne [lindex $here $i]} {
      incr differing
      if {$differing <= 3} {
        puts "  mode's files: [lindex $reference $i]"
        puts "  standalone:   [lindex $here $i]"
      }
    }
  }
  if {$differing} {
    fail "$mode: $differing lines of clocks, slacks and limits differ from the mode's own files"
  } else {
    pass "$mode: clocks, [llength $lines] endpoint slacks and limit violators equal those of the mode's own files"
  }
}

if {![info exists ::env(VIEWS_SDC_SOURCE)]} {
  if {[read [open $::env(VIEWS_SDC)]] ne [read [open $::env(VIEWS_SDC_OUT)]]} {
    fail "$mode: the standalone SDC changes when it is written again"
  } else {
    pass "$mode: the standalone SDC is written again unchanged"
  }
}

finish "sdc $mode"
