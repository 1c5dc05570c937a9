# ECO GUIDES
# The detailed router routes every net that has guides, so the routed ECO clears the guides of every net
# that keeps its wires (flow/scripts/eco.tcl). The guides that it clears are kept here, in
# ::eco_guides by net name, so that a fixed net can be freed later and routed again along its own global
# route: an incremental global route gives no new route to a net that has no guides (run T's routed
# database, net41385 in the antenna round's trial).

set ::eco_guides [dict create]

# Clears the guides of every routed net that has them and keeps them in ::eco_guides; returns the count.
proc eco_clear_routed_guides {block} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set guides [$net getGuides]
    if {![llength $guides]} continue
    set saved {}
    foreach guide $guides {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      lappend saved [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] \
        [$guide isJumper]]
    }
    dict set ::eco_guides [$net getName] $saved
    $net clearGuides
    incr cleared
  }
  return $cleared
}

# Gives a net without guides the ones kept for it; returns the number of guides that it has then.
proc eco_restore_guides {net} {
  set guides [llength [$net getGuides]]
  if {$guides > 0 || ![dict exists $::eco_guides [$net getName]]} {
    return $guides
  }
  set tech [[ord::get_db] getTech]
  foreach saved [dict get $::eco_guides [$net getName]] {
    lassign $saved layer via x0 y0 x1 y1 congested term jumper
    set tech_layer [$tech findLayer $layer]
    set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
    if {$tech_layer eq "NULL" || $via_layer eq ""} {
      utl::error FLW 998 "Kept guide of net [$net getName] names no layer of the technology: $saved."
    }
    set guide [odb::dbGuide_create $net $tech_layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsConnectedToTerm $term
    $guide setIsJumper $jumper
  }
  return [llength [$net getGuides]]
}

# Names of the nets whose kept guides come within reach (database units) of one of the boxes.
proc eco_nets_near {boxes reach} {
  set names {}
  dict for {name saved} $::eco_guides {
    set hit 0
    foreach guide $saved {
      lassign $guide layer via gx0 gy0 gx1 gy1
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$gx1 >= $x0 - $reach && $gx0 <= $x1 + $reach && $gy1 >= $y0 - $reach && $gy0 <= $y1 + $reach} {
          set hit 1
          break
        }
      }
      if {$hit} break
    }
    if {$hit} {
      lappend names $name
    }
  }
  return $names
}
