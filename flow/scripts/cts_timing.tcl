# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which the SDC can only measure once the
# tree is built, so the constraints are read again here before any timing repair.
set ::clock_tree_built 1
source $::env(KARIBA_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# CLOCK FANOUT
# On a small domain the tree builder drops the middle levels of its tree, and run D's spi_sck root
# buffer then drove 16 tree buffers against the Liberty fanout limit of 8. The loads of such a tree
# buffer are split by position into groups of at most eight, each behind one more buffer of the same
# cell, so that every sink below it gains the same stage.
set block [ord::get_db_block]
set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend wide_nets $net
  }
}
set split_nets 0
foreach net $wide_nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= 8 || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set loads [lsort -command {apply {{a b} {expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $loads]
  set cell [[[$driver getInst] getMaster] getName]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set pins {}
    set x 0
    set y 0
    foreach member $members {
      lappend pins [sta::find_pin "[[$member getInst] getName]/[[$member getMTerm] getName]"]
      set x [expr {$x + [lindex [[$member getInst] getLocation] 0]}]
      set y [expr {$y + [lindex [[$member getInst] getLocation] 1]}]
    }
    set x [ord::dbu_to_microns [expr {$x / [llength $members]}]]
    set y [ord::dbu_to_microns [expr {$y / [llength $members]}]]
    insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pins -location [list $x $y] \
      -buffer_name "clkbuf_split_${split_nets}_$group" -net_name "clknet_split_${split_nets}_$group"
  }
  incr split_nets
}
utl::info FLW 945 "$split_nets clock nets over a fanout of 8 split."

# CLOCK SINKS OUT OF REACH (flow/scripts/clock_reach.tcl)
source $::env(KARIBA_FLOW)/clock_reach.tcl
kariba_clock_reach $block $::env(CLOCK_SINK_REACH)

# REPAIR
# Placement's repair leaves long nets such as the BIST bus to the twelve macros at 3 ns edges against
# the macros' 0.6 ns limit, so slew and capacitance are repaired again before timing.
repair_design_helper
repair_timing_helper
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
check_placement -verbose
# The tree's buffers and the repair's cells join the supply nets.
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# REPORT
source $::env(KARIBA_FLOW)/stage_report.tcl
stage_report 4_cts
