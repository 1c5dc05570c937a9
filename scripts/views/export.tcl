source [file dirname [info script]]/common.tcl

set views [setting VIEWS_DIR]
read_db [readable [setting VIEWS_DB]]
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $design} {
  puts "FAIL: the database holds no block $design"
  exit 1
}

# NETLISTS
# Fill, spacers and bond pads carry no logic, and are left out as in the flow's own netlist. Antenna
# diodes stay in, unlike there: they load their nets, and sign-off's SPEF names their pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_WELLTAP}
        || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $views/$design.pg.v
pass "netlists without [llength $physical] physical-only masters"

# PORT NETS
# A signal port's pin is drawn on its I/O cell's pad pin, so its net has no wire and no parasitics.
set wired {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    lappend wired [$bterm getName]
  }
}
if {[llength $wired]} {
  fail "port nets with a wire or without a net: $wired"
} else {
  pass "no signal port net carries a wire"
}

# BOND PADS
set top_layer ""
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set top_layer $layer
  }
}
set pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "COVER"} continue
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
    }
  }
  set bterms [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
  if {[llength $bterms] != 1} {
    fail "bond pad [$inst getName] reaches [llength $bterms] ports"
    continue
  }
  dict lappend pads [[lindex $bterms 0] getName] [$inst getBBox]
}

# ABSTRACT
# write_abstract_lef draws the signal pins on the I/O cells' pad pins (3 um Metal5 strips under the bond
# pads) and, with -bloat_occupied_layers, covers every pin with obstruction on its own layer. Bonding
# needs the pads themselves, so each port's pin here is its bond pads on the top metal, and the die is
# obstructed on every routing layer except there.
proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}
proc rect {box} {
  return "RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
}
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  fail "the die does not start at the origin"
}
set lef [open $views/$design.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
set pins 0
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] $bterm
}
foreach name [lsort -dictionary [dict keys $ports]] {
  set bterm [dict get $ports $name]
  if {![dict exists $pads $name]} {
    fail "port $name has no bond pad"
    continue
  }
  set use [$bterm getSigType]
  if {$use ni {POWER GROUND CLOCK ANALOG}} {
    set use SIGNAL
  }
  set direction [expr {$use in {POWER GROUND} ? "INOUT" : [$bterm getIoType]}]
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE $use ;"
  foreach box [dict get $pads $name] {
    puts $lef "    PORT\n      LAYER [$top_layer getName] ;\n        [rect $box]\n    END"
  }
  puts $lef "  END $name"
  incr pins
}
puts $lef "  OBS"
set spacing [$top_layer getSpacing]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  puts $lef "    LAYER [$layer getName] ;"
  if {$layer ne $top_layer} {
    puts $lef "      [rect $die]"
    continue
  }
  # The top metal keeps its minimum spacing clear around each bond pad, so that no tool reads a pad
  # and the obstruction beside it as a short.
  set free [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  dict for {name boxes} $pads {
    foreach box $boxes {
      set free [odb::subtractSet $free [odb::newSetFromRect [expr {[$box xMin] - $spacing}] \
        [expr {[$box yMin] - $spacing}] [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]]
    }
  }
  foreach box [odb::getRectangles $free] {
    puts $lef "      [rect $box]"
  }
}
puts $lef "  END\nEND $design\n\nEND LIBRARY"
close $lef
pass "abstract with $pins pins on [llength [concat {*}[dict values $pads]]] bond pads on [$top_layer getName]"

finish export
