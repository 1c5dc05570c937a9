# Procedures that the steps of release 1.2's ECO share.

# Box guides for a net: the box round its pins' cells, widened by two global-routing cells (7.2 um) on
# each side, on each of the layers named.
proc box_guides {net layers} {
  set tech [[ord::get_db] getTech]
  set step 7200
  set boxes [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
  set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set die [[ord::get_db_block] getDieArea]
  set rect [odb::Rect]
  $rect init [expr {max([$die xMin], ($left / $step - 2) * $step)}] [expr {max([$die yMin], ($bottom / $step - 2) * $step)}] \
    [expr {min([$die xMax], ($right / $step + 3) * $step)}] [expr {min([$die yMax], ($top / $step + 3) * $step)}]
  $net clearGuides
  foreach name $layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      utl::error FLW 989 "No layer $name."
    }
    odb::dbGuide_create $net $layer $layer $rect 0
  }
}

# The layers of a wire's shapes: a via counts its cut layer and both metal layers.
proc wire_layers {wire} {
  set layers [dict create]
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          dict set layers [[$box getTechLayer] getName] 1
        }
      } else {
        dict set layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  return [lsort [dict keys $layers]]
}
