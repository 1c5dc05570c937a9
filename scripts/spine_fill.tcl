read_db $::env(SPINE_DB)
set block [ord::get_db_block]
set halo [expr {[info exists ::env(MACRO_HALO)] ? $::env(MACRO_HALO) : 10}]

# SPINE
# Between the two columns' inner macro edges less their halos, over the full core height.
set core [$block getCoreArea]
set core_low [ord::dbu_to_microns [$core yMin]]
set core_high [ord::dbu_to_microns [$core yMax]]
set middle [expr {([ord::dbu_to_microns [$core xMin]] + [ord::dbu_to_microns [$core xMax]]) / 2.0}]
set west 0.0
set east 1e9
set column_top 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set column_top [expr {max($column_top, [ord::dbu_to_microns [$box yMax]])}]
  set low [ord::dbu_to_microns [$box xMin]]
  set high [ord::dbu_to_microns [$box xMax]]
  if {$high < $middle} {
    set west [expr {max($west, $high)}]
  } else {
    set east [expr {min($east, $low)}]
  }
}
set left [expr {$west + $halo}]
set right [expr {$east - $halo}]
set spine_area [expr {($right - $left) * ($core_high - $core_low)}]

# CELLS BY PLACE
# A cell counts in the spine if its centre does. Filler and decap cells are left out.
set in_spine 0.0
set datapath_in_spine 0.0
set datapath_all 0.0
set datapath_north 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  if {[string match *fill* [$master getName]] || [string match *decap* [$master getName]]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set datapath [expr {[string match u_core.u_pipeline/* [$inst getName]] || [string match u_core.u_sequencer/* [$inst getName]]}]
  if {$datapath} {
    set datapath_all [expr {$datapath_all + $area}]
  }
  set box [$inst getBBox]
  set x [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0}]
  set y [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2.0}]
  if {$x < $left || $x > $right} {
    if {$datapath && $y > $column_top} {
      set datapath_north [expr {$datapath_north + $area}]
    }
    continue
  }
  set in_spine [expr {$in_spine + $area}]
  if {$datapath} {
    set datapath_in_spine [expr {$datapath_in_spine + $area}]
  }
}

puts [format "Spine: x %.2f to %.2f um, %.2f um wide, %.0f um2" $left $right [expr {$right - $left}] $spine_area]
puts [format "Spine: cells %.0f um2, %.1f%% of the spine" $in_spine [expr {100.0 * $in_spine / $spine_area}]]
puts [format "Spine: datapath and sequencer cells %.0f um2 in the spine of %.0f um2 placed (%.1f%%)" \
  $datapath_in_spine $datapath_all [expr {100.0 * $datapath_in_spine / $datapath_all}]]
puts [format "Spine: datapath and sequencer cells %.0f um2 in the north band beside the spine, %.0f um2 beside the columns" \
  $datapath_north [expr {$datapath_all - $datapath_in_spine - $datapath_north}]]
