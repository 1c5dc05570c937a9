source [file dirname [info script]]/common.tcl

# ABSTRACT
# Read with the kit's technology LEF, as an integrator reads it.
read_lef [readable $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
read_lef [readable [setting VIEWS_LEF]]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "FAIL: the LEF holds no macro $design"
  exit 1
}
proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}
proc box_text {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
set pins {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes "[[$box getTechLayer] getName] [box_text $box]"
    }
  }
  dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# DATABASE
set reference [odb::dbDatabase_create]
odb::read_db $reference [readable [setting VIEWS_DB]]
set block [[$reference getChip] getBlock]
set die [$block getDieArea]
if {[$master getType] ne "BLOCK" || [$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "macro $design is [$master getType] [um [$master getWidth]] x [um [$master getHeight]] um, the die [um [$die dx]] x [um [$die dy]] um"
} else {
  pass "lef: BLOCK [um [$master getWidth]] x [um [$master getHeight]] um, the die's size"
}

# PINS
set pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "COVER"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    foreach bterm [[$iterm getNet] getBTerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        if {[$layer getRoutingLevel] == [[$reference getTech] getRoutingLayerCount]} {
          dict lappend pads [$bterm getName] "[$layer getName] [box_text $box]"
        }
      }
    }
  }
}
set matched 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    fail "port $name has no pin in the LEF"
    continue
  }
  lassign [dict get $pins $name] direction use shapes
  set expected [expr {[dict exists $pads $name] ? [lsort [dict get $pads $name]] : {}}]
  set wanted_direction [expr {[$bterm getSigType] in {POWER GROUND} ? "INOUT" : [$bterm getIoType]}]
  if {$direction ne $wanted_direction || $use ne [$bterm getSigType]} {
    fail "pin $name is $direction $use, the port [$bterm getIoType] [$bterm getSigType]"
  } elseif {![llength $shapes] || $shapes ne $expected} {
    fail "pin $name has shapes {$shapes}, its bond pads {$expected}"
  } else {
    incr matched
  }
}
foreach name [dict keys $pins] {
  if {[$block findBTerm $name] eq "NULL"} {
    fail "LEF pin $name is no port of the database"
  }
}
pass "lef: $matched pins of [llength [$block getBTerms]] ports, each on its [llength [concat {*}[dict values $pads]]] bond pads' top metal"

# OBSTRUCTIONS
set bare {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && ![dict exists $obstructions [$layer getName]]} {
    lappend bare [$layer getName]
  }
}
set overlaps 0
dict for {name pin} $pins {
  foreach shape [lindex $pin 2] {
    lassign $shape layer left bottom right top
    if {![dict exists $obstructions $layer]} continue
    foreach box [dict get $obstructions $layer] {
      lassign $box x0 y0 x1 y1
      if {[um $x0] < $right && [um $x1] > $left && [um $y0] < $top && [um $y1] > $bottom} {
        incr overlaps
      }
    }
  }
}
if {[llength $bare]} {
  fail "no obstruction on $bare"
} elseif {$overlaps} {
  fail "$overlaps obstructions overlap a pin on its layer"
} else {
  pass "lef: obstructions on [dict size $obstructions] routing layers, none over a pin"
}

finish lef
