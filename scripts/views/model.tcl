source [file dirname [info script]]/common.tcl

# Only this corner's Liberty is loaded: with several corners in one session, the fast model takes the
# slow corner's clock-to-output.
set corner [setting VIEWS_CORNER]
read_corner $corner

# DESIGN
# The design is linked from the netlist view against the final database's masters. Linked from the
# database itself, the model would list the supply ports as plain inputs, and the netlist has none.
read_db [readable [setting VIEWS_DB]]
odb::dbChip_destroy [[ord::get_db] getChip]
read_verilog [readable [setting VIEWS_NETLIST]]
link_design $design
read_spef [readable [setting VIEWS_SPEF]]

# CONSTRAINTS
# write_timing_model adds a clock port's driving cell to every arc, so the model is written from the
# functional mode's SDC without set_driving_cell on the clock ports.
set text [read [open [readable [setting VIEWS_SDC]]]]
set clock_ports [regexp -all -inline -line {^create_clock .*\[get_ports \{([^\}]+)\}\]$} $text]
set clock_ports [lmap {line port} $clock_ports {set port}]
set kept {}
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {![llength $clock_ports] || $dropped != [llength $clock_ports]} {
  puts "FAIL: $dropped driving cells taken off the clock ports $clock_ports, expected one each"
  exit 1
}
set model_sdc [setting VIEWS_WORK]/model_$corner.sdc
set file [open $model_sdc w]
puts $file [join $kept \n]
close $file
read_sdc $model_sdc
set_propagated_clock [all_clocks]
pass "$corner: func mode without the driving cells of $clock_ports, clocks propagated"

# MODEL
set library ${design}_$corner
write_timing_model -library_name $library -cell_name $design [setting VIEWS_DIR]/$library.lib
pass "$corner: $library.lib written"

finish "model $corner"
