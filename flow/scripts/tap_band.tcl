# TAP BAND
# Every cell of the kit draws pSD over its VSS rail, from 0.18 um below the rail to 0.18 um above it,
# and past its own left and right edges: 0.07 um for most cells, 0.24 um for sg13g2_buf_8 and 0.30 um
# for sg13g2_ebufn_2 and sg13g2_slgcp_1 (read from the kit's cell layouts). The two rows that share a
# VSS rail therefore draw one pSD band along it, and the kit's rule pSD.b wants 0.31 um between two
# pSD shapes. Filler placement fills every free site but those of hard placement blockages and those
# that a blockage's edge cuts, so where one row's cells end one site before the other row's begin, the
# band has a hole of one site (0.48 um): 0.34 um of space between plain cells, 0.17 um beside an
# sg13g2_buf_8. A hole of two sites leaves at least 0.36 um. The fill stage therefore removes the hard
# placement blockages first (remove_placement_blockages); tap_band_holes finds the holes of one site
# along every VSS rail, close_tap_band_holes puts a FILL_CELLS filler of one site into each that is
# left, in the row where it leaves no single free site beside a cell of that row, and check_tap_band
# fails the stage on any that stays.

# The hard placement blockages serve placement only: the channel ends and the pin strips' end caps
# (blockages.tcl, pin_strips.tcl). Filler placement leaves their sites empty, and the sites that their
# edges cut, which are off the site grid; so they go before it, all but the process monitor's keep-out
# at the core's northeast corner, whose rows stay empty. Returns how many went.
proc remove_placement_blockages {block} {
  set core [$block getCoreArea]
  set removed 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || ([$box xMax] == [$core xMax] && [$box yMax] == [$core yMax])} continue
    odb::dbBlockage_destroy $blockage
    incr removed
  }
  utl::info FLW 1010 "$removed hard placement blockages removed ahead of filler placement."
  return $removed
}

# {rail y} -> list of the rows that have their VSS rail there: R0 rows at their bottom edge, MX rows at
# their top edge (the cells' VSS rail is at their bottom edge).
proc tap_band_rails {block} {
  set rails [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    switch [$row getOrient] {
      R0 - MY { set y [$box yMin] }
      MX - R180 { set y [$box yMax] }
      default { utl::error FLW 1011 "row [$row getName] has orientation [$row getOrient]" }
    }
    dict lappend rails $y $row
  }
  return $rails
}

# {row y} -> sorted list of {xMin xMax} of the core cells that stand in a row at that y.
proc tap_band_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set box [$inst getBBox]
    dict lappend cells [$box yMin] [list [$box xMin] [$box xMax]]
  }
  foreach y [dict keys $cells] {
    dict set cells $y [lsort -integer -index 0 [dict get $cells $y]]
  }
  return $cells
}

# The holes of one site along each VSS rail: list of {rail_y x0 x1 rows}.
proc tap_band_holes {block} {
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set cells [tap_band_cells $block]
  set holes {}
  dict for {y rows} [tap_band_rails $block] {
    set spans {}
    foreach row $rows {
      set row_y [[$row getBBox] yMin]
      if {[dict exists $cells $row_y]} {
        lappend spans {*}[dict get $cells $row_y]
      }
    }
    set covered_to ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$covered_to ne "" && $x0 > $covered_to && $x0 - $covered_to < 2 * $site} {
        lappend holes [list $y $covered_to $x0 $rows]
      }
      if {$covered_to eq "" || $x1 > $covered_to} {
        set covered_to $x1
      }
    }
  }
  return $holes
}

# The stretch of free sites of the row that a filler at [x0, x1) needs: the hole itself, widened to the
# row's next cell on a side where that cell stands less than two sites away, so that no single free site
# is left beside a cell of the row. Empty when the row cannot take it.
proc tap_band_stretch {row spans x0 x1 site} {
  set box [$row getBBox]
  lassign [$row getOrigin] origin_x
  set left ""
  set right ""
  foreach span $spans {
    lassign $span c0 c1
    if {$c0 < $x1 && $c1 > $x0} {
      return {}
    }
    if {$c1 <= $x0 && ($left eq "" || $c1 > $left)} { set left $c1 }
    if {$c0 >= $x1 && ($right eq "" || $c0 < $right)} { set right $c0 }
  }
  if {$left ne "" && $x0 - $left < 2 * $site} { set x0 $left }
  if {$right ne "" && $right - $x1 < 2 * $site} { set x1 $right }
  if {$x0 < [$box xMin] || $x1 > [$box xMax] || ($x0 - $origin_x) % $site != 0 || ($x1 - $x0) % $site != 0} {
    return {}
  }
  return [list $x0 $x1]
}

proc close_tap_band_holes {block filler} {
  set master [[ord::get_db] findMaster $filler]
  if {$master eq "NULL"} {
    utl::error FLW 1012 "no master $filler"
  }
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  if {[$master getWidth] != $site} {
    utl::error FLW 1013 "$filler is not one site wide"
  }
  set cells [tap_band_cells $block]
  set closed 0
  set fillers 0
  foreach hole [tap_band_holes $block] {
    lassign $hole y x0 x1 rows
    # the row that needs the fewest fillers
    set best ""
    foreach row $rows {
      set row_y [[$row getBBox] yMin]
      set spans [expr {[dict exists $cells $row_y] ? [dict get $cells $row_y] : {}}]
      set stretch [tap_band_stretch $row $spans $x0 $x1 $site]
      if {$stretch eq ""} continue
      set width [expr {[lindex $stretch 1] - [lindex $stretch 0]}]
      if {$best eq "" || $width < [lindex $best 2]} {
        set best [list $row $stretch $width]
      }
    }
    if {$best eq ""} {
      utl::warn FLW 1014 [format "no row takes a filler at x %.3f um on the VSS rail at y %.3f um" \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y]]
      continue
    }
    lassign $best row stretch
    set row_y [[$row getBBox] yMin]
    lassign $stretch s0 s1
    for {set x $s0} {$x < $s1} {incr x $site} {
      set inst [odb::dbInst_create $block $master "TAP_BAND_FILLER_${closed}_[expr {($x - $s0) / $site}]"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus PLACED
      dict lappend cells $row_y [list $x [expr {$x + $site}]]
      incr fillers
    }
    dict set cells $row_y [lsort -integer -index 0 [dict get $cells $row_y]]
    incr closed
  }
  global_connect
  utl::info FLW 1018 "$fillers fillers of one site close $closed holes in the pSD bands along the VSS rails."
  return $closed
}

# Free stretches of less than two sites between two cells of one row, where the cells' own pSD (0.07 um
# past their edges, 0.16 um for the upper pSD of sg13g2_buf_8) can stand under 0.31 um apart: list of
# {row_y x0 x1}.
proc tap_band_row_gaps {block} {
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set gaps {}
  dict for {y spans} [tap_band_cells $block] {
    set covered_to ""
    foreach span $spans {
      lassign $span x0 x1
      if {$covered_to ne "" && $x0 > $covered_to && $x0 - $covered_to < 2 * $site} {
        lappend gaps [list $y $covered_to $x0]
      }
      if {$covered_to eq "" || $x1 > $covered_to} {
        set covered_to $x1
      }
    }
  }
  return $gaps
}

# Fails the stage on any hole of one site in a band and on any free stretch of one site in a row, and
# lists the first ones.
proc check_tap_band {block stage} {
  set holes [tap_band_holes $block]
  foreach hole [lrange $holes 0 19] {
    lassign $hole y x0 x1
    utl::warn FLW 1015 [format "pSD band hole of %.3f um at x %.3f..%.3f um on the VSS rail at y %.3f um" \
      [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y]]
  }
  set gaps [tap_band_row_gaps $block]
  foreach gap [lrange $gaps 0 19] {
    lassign $gap y x0 x1
    utl::warn FLW 1019 [format "free stretch of %.3f um between two cells at x %.3f..%.3f um in the row at y %.3f um" \
      [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y]]
  }
  if {[llength $holes] > 0 || [llength $gaps] > 0} {
    utl::error FLW 1016 "$stage: [llength $holes] holes of one site in the pSD bands along the VSS rails and [llength $gaps] free stretches of one site between two cells of a row"
  }
  utl::info FLW 1017 "$stage: no hole of one site in the pSD bands along the VSS rails and no free stretch of one site between two cells of a row"
}
