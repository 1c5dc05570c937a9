# Release 1.2, step 3 of 3: the changed nets' wiring from the scratch session's DEF is written into the
# patched database, path by path, with the same points and vias. Nothing else in the database changes.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] procs.tcl]
load_design 6_eco_patched.odb 6_0_release.sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set file [open $::env(RESULTS_DIR)/6_eco_nets.txt r]
set names [split [string trim [read $file]] \n]
close $file

# THE CHANGED NETS' STATEMENTS
# Each is read from its line "- NAME (" in the NETS section to the ";" that ends it.
set wanted [dict create]
foreach name $names {
  dict set wanted $name 1
}
set statements [dict create]
set file [open $::env(RESULTS_DIR)/6_eco_routed.def r]
set in_nets 0
set current ""
while {[gets $file line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
    continue
  }
  if {!$in_nets} continue
  if {[regexp {^END NETS} $line]} break
  if {$current eq "" && [regexp {^\s*- (\S+) } $line -> name] && [dict exists $wanted $name]} {
    set current $name
    dict set statements $name ""
  }
  if {$current ne ""} {
    dict append statements $current " $line"
    if {[regexp {;\s*$} $line]} {
      set current ""
    }
  }
}
close $file
foreach name $names {
  if {![dict exists $statements $name]} {
    utl::error FLW 996 "Net $name is not in the routed DEF's NETS section."
  }
}

# ENCODING
# The subset of DEF routing that the router writes: layer, points with an optional extension, "*" for
# an unchanged coordinate, via names and RECT patches. Anything else stops the step.
proc find_via {name} {
  set via [[[ord::get_db] getTech] findVia $name]
  if {$via ne "NULL"} {
    return [list tech $via]
  }
  set via [[ord::get_db_block] findVia $name]
  if {$via ne "NULL"} {
    return [list block $via]
  }
  utl::error FLW 997 "Via $name is in neither the technology nor the block."
}

proc encode {net statement} {
  set tech [[ord::get_db] getTech]
  if {![regexp {\+ ROUTED (.*);\s*$} $statement -> routing]} {
    utl::error FLW 998 "Net [$net getName] has no ROUTED wiring in the routed DEF."
  }
  if {[string first "+" $routing] >= 0} {
    utl::error FLW 999 "Net [$net getName]: the routed DEF has more than wiring after ROUTED: $routing"
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set paths 0
  foreach path [split [string trim [regsub -all {\s+NEW\s+} $routing "\x01"]] "\x01"] {
    set tokens [regexp -all -inline {\S+} $path]
    set layer [$tech findLayer [lindex $tokens 0]]
    if {$layer eq "NULL"} {
      utl::error FLW 1000 "Net [$net getName]: no layer [lindex $tokens 0]."
    }
    $encoder newPath $layer ROUTED
    incr paths
    set x ""
    set y ""
    set index 1
    while {$index < [llength $tokens]} {
      set token [lindex $tokens $index]
      if {$token eq "("} {
        set close [lsearch -start $index $tokens ")"]
        set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
        if {[llength $values] < 2 || [llength $values] > 3} {
          utl::error FLW 1001 "Net [$net getName]: a point of [llength $values] values: $path"
        }
        lassign $values new_x new_y extension
        if {$new_x ne "*"} {
          set x $new_x
        }
        if {$new_y ne "*"} {
          set y $new_y
        }
        if {![string is integer -strict $x] || ![string is integer -strict $y] || \
            ($extension ne "" && ![string is integer -strict $extension])} {
          utl::error FLW 1002 "Net [$net getName]: a point that is not in integers: $path"
        }
        if {$extension eq ""} {
          $encoder addPoint $x $y
        } else {
          $encoder addPoint $x $y $extension
        }
        set index [expr {$close + 1}]
      } elseif {$token eq "RECT"} {
        set values [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
        if {[lindex $tokens [expr {$index + 1}]] ne "(" || [lindex $tokens [expr {$index + 6}]] ne ")"} {
          utl::error FLW 1003 "Net [$net getName]: a RECT that is not read: $path"
        }
        $encoder addRect {*}$values
        set index [expr {$index + 7}]
      } elseif {[regexp {^[A-Za-z_]} $token] && $token ni {MASK VIRTUAL TAPER TAPERRULE STYLE SHAPE}} {
        lassign [find_via $token] kind via
        if {$kind eq "tech"} {
          $encoder addTechVia $via
        } else {
          $encoder addVia $via
        }
        incr index
      } else {
        utl::error FLW 1004 "Net [$net getName]: \"$token\" is not read: $path"
      }
    }
  }
  $encoder end
  return $paths
}

set file [open $::env(REPORTS_DIR)/6_eco_layers_added.txt w]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    utl::error FLW 1005 "Net $name is not in the patched database, or has a wire already."
  }
  set paths [encode $net [dict get $statements $name]]
  set layers [wire_layers [$net getWire]]
  utl::info FLW 1006 "$name: $paths paths written, on $layers."
  puts $file "$name $layers"
}
close $file

foreach name $names {
  check_antennas -net $name
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
set file [open $::env(REPORTS_DIR)/6_eco_routed_nets.txt w]
puts $file [join [lsort $names] \n]
close $file
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
