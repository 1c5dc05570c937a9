source [file dirname [info script]]/common.tcl

set corner [setting VIEWS_CORNER]
read_corner $corner
read_verilog [readable [setting VIEWS_NETLIST]]
link_design $design
read_spef [readable [setting VIEWS_SPEF]]

# ANNOTATION
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set counts {}
set section ""
set drivers {unannotated {} partial {}}
foreach line [split $report \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
  } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
    dict lappend drivers $section $pin
    continue
  } else {
    puts "FAIL: $corner: unread line in the annotation report: $line"
    exit 1
  }
  dict set counts $section $count
}
foreach section {unannotated partial} {
  if {![dict exists $counts $section] || [dict get $counts $section] != [llength [dict get $drivers $section]]} {
    puts "FAIL: $corner: the annotation report has no complete $section section"
    exit 1
  }
}

# DRIVERS WITHOUT PARASITICS
# Two kinds of driver carry none and need none: one whose net reaches no load (dummy clock loads,
# unused macro outputs), and a signal port's net, which joins the port to its I/O cell's pad pin without
# a wire (the final database shows none on them). Any other driver without parasitics fails.
set idle 0
set port_nets 0
set others {}
foreach name [dict get $drivers unannotated] {
  # a port's net carries the port's name
  if {[llength [set object [get_pins -quiet $name]]]} {
    set net [get_nets -quiet -of_objects $object]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    lappend others "$name (not found)"
    continue
  }
  if {$net in {{} NULL}} {
    incr idle
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  set ports [get_ports -quiet -of_objects $net]
  set pins [get_pins -quiet -of_objects $net]
  if {![llength $loads] && ![llength $outputs]} {
    incr idle
  } elseif {[llength $ports] == 1 && [llength $pins] == 1
            && [string match sg13g2_IOPad* [get_property [get_cells -of_objects $pins] ref_name]]
            && [get_property $pins lib_pin_name] eq "pad"} {
    incr port_nets
  } else {
    lappend others $name
  }
}
set partial [dict get $drivers partial]
if {[llength $others] || [llength $partial]} {
  fail "$corner: [llength $others] drivers without parasitics, such as [lrange $others 0 2], and [llength $partial] partly annotated"
} else {
  pass "$corner: every loaded net annotated, none partly; without parasitics only $idle drivers with no load and $port_nets port nets"
}

finish "spef $corner"
