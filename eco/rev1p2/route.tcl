# Release 1.2, step 2 of 3: the changed nets routed in a scratch session, read from the patched DEF,
# in which every other net is held. A held net is made special, with each of its wire's shapes as a
# special wire of the same layer and box (or the same via at the same place), so that the router
# takes it as fixed metal and neither moves it nor routes it. Routing the changed nets in the patched
# database itself took up other nets as well (runs/eco_rev1p2.rst). The changed nets get box guides
# on Metal1 and Metal2 only, the lowest layers that reach, and the routed DEF goes to step 3.
source [file join [file dirname [file normalize [info script]]] procs.tcl]
set_thread_count $::env(NUM_CORES)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_eco_patched.def
set block [ord::get_db_block]
set file [open $::env(RESULTS_DIR)/6_eco_nets.txt r]
set names [split [string trim [read $file]] \n]
close $file
set changed [dict create]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    utl::error FLW 990 "Changed net $name is not in the DEF, or still has a wire."
  }
  dict set changed $name $net
}

# HOLD EVERY OTHER NET
set held 0
set boxes 0
set vias 0
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via $x $y NONE
          incr vias
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
          incr boxes
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  $net setSpecial
  incr held
}
utl::info FLW 991 "$held nets held as special wiring: $boxes wire boxes and $vias vias."

# ROUTE THE CHANGED NETS
# Metal1 to Metal3: the old wire of revision_value_1 ran on Metal3 through Via2, so those masks change
# anyway, and a tie cell's output pin can lie under another net's Metal2 wire (revision_high_1's lies
# under _00198_'s), which leaves it only a Metal1 way out.
set layers {Metal1 Metal2 Metal3}
dict for {name net} $changed {
  box_guides $net $layers
}
set report_file $::env(REPORTS_DIR)/6_eco_route_drc.rpt
set_routing_layers -signal [lindex $layers 0]-[lindex $layers end]
detailed_route -output_drc $report_file -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1
set text [read [set file [open $report_file r]]]
close $file
set markers [regexp -all -inline -line {^\s*srcs:.*$} $text]
if {[llength $markers] != [llength [regexp -all -inline -line {^\s*violation type:} $text]]} {
  utl::error FLW 992 "Unread lines in $report_file: the markers and their sources differ in number."
}
set own 0
foreach marker $markers {
  foreach {match name} [regexp -all -inline {net:(\S+)} $marker] {
    if {[dict exists $changed $name]} {
      incr own
      break
    }
  }
}
utl::info FLW 993 "[llength $markers] router markers, $own of them on the changed nets."
if {$own > 0} {
  utl::error FLW 994 "The changed nets have $own router markers."
}
dict for {name net} $changed {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 995 "Changed net $name has no wire after routing."
  }
}
write_def $::env(RESULTS_DIR)/6_eco_routed.def
