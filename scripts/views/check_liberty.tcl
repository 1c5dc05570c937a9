source [file dirname [info script]]/common.tcl

# NETLIST
# The models are read after the link, since each holds a cell of the design's own name.
read_corner typ_1p20V_25C
read_verilog [readable [setting VIEWS_NETLIST]]
link_design $design
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}

# MODELS
# corner: nominal voltage and temperature
set conditions {slow_1p08V_125C {1.08 125} typ_1p20V_25C {1.2 25} fast_1p32V_m40C {1.32 -40}}
set clock_to_output {}
foreach {corner file} [setting VIEWS_LIBERTY] {
  set before $failures
  unset -nocomplain voltage temperature
  read_liberty [readable $file]
  set library ${design}_$corner
  set cell [get_lib_cells -quiet $library/$design]
  if {![llength $cell]} {
    fail "$corner: no cell $design in library $library"
    continue
  }
  set pins {}
  foreach pin [get_lib_pins $library/$design/*] {
    # a bus is listed beside its bits
    if {[$pin is_bus]} continue
    dict set pins [get_name $pin] [get_property $pin direction]
  }
  set errors {}
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      lappend errors "port $name has no pin"
    } elseif {[dict get $pins $name] ne $direction} {
      lappend errors "pin $name is [dict get $pins $name], the port $direction"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $ports $name]} {
      lappend errors "pin $name is no port of the netlist"
    }
  }
  if {[llength $errors]} {
    fail "$corner: [llength $errors] mismatches between the model and the netlist, such as [lindex $errors 0]"
  }

  # The model's own text gives its conditions and the clock-to-output delay of each output arc at
  # the first load of its table.
  set text [read [open $file]]
  regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> voltage
  regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> temperature
  lassign [dict get $conditions $corner] wanted_voltage wanted_temperature
  if {![info exists voltage] || ![info exists temperature]
      || $voltage != $wanted_voltage || $temperature != $wanted_temperature} {
    fail "$corner: the model is for [expr {[info exists voltage] ? $voltage : "?"}] V and [expr {[info exists temperature] ? $temperature : "?"}] C"
  }
  set arcs 0
  set pin ""
  set related ""
  set type ""
  set edge ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
    if {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} continue
    if {[regexp {timing_type\s*:\s*(\S+);} $line -> type]} continue
    if {[regexp {^\s*(cell_rise|cell_fall)} $line -> edge]} continue
    if {[regexp {values\("\s*([-0-9.e]+)} $line -> value]} {
      if {$edge ne "" && $type eq "rising_edge"} {
        dict set clock_to_output "$pin $related $edge" $corner $value
        incr arcs
      }
      set edge ""
    }
  }
  if {$failures == $before} {
    pass "$corner: $library, [dict size $pins] pins for the netlist's [dict size $ports] ports and no other, $voltage V, $temperature C, $arcs clock-to-output tables"
  }
}

# CORNERS
set unordered {}
dict for {arc delays} $clock_to_output {
  if {[dict size $delays] != 3} {
    lappend unordered "$arc in [dict size $delays] models"
  } elseif {!([dict get $delays slow_1p08V_125C] > [dict get $delays typ_1p20V_25C]
      && [dict get $delays typ_1p20V_25C] > [dict get $delays fast_1p32V_m40C])} {
    lappend unordered "$arc: $delays"
  }
}
if {![dict size $clock_to_output]} {
  fail "no clock-to-output arc found in the models"
} elseif {[llength $unordered]} {
  fail "[llength $unordered] clock-to-output delays not slow > typical > fast, such as [lindex $unordered 0]"
} else {
  pass "every one of [dict size $clock_to_output] clock-to-output delays is longest at slow and shortest at fast"
}

finish liberty
