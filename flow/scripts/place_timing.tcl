# TIMING REPAIR
# Buffering at placement leaves many drivers at their smallest size, so setup is repaired here, before
# the clock tree, and the placed database's slack is the one the placement target is judged by. The SDC
# is read again first because its scan exceptions name the lockup latches that stitching added.
source $::env(KARIBA_SDC)
# The stock detailed placement step loads the platform's wire values after the hooks' file.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
# The pin strips moved read gates, capture flops and clock gates after the stage's own repair, so
# slew and capacitance are repaired again on the nets that now reach them.
repair_design_helper
repair_timing -setup -repair_tns $::env(PLACE_REPAIR_TNS) -match_cell_footprint -verbose
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose

# MACRO CHANNELS
# The lower part of each channel is a soft blockage for repeaters (blockages.tcl), which the detailed
# placer also fills with any cell that global placement left at a channel end, tying logic to the
# column. Cells that are neither repeaters nor within three steps of either macro are moved past the
# channel's nearer end and legalised again, in up to three rounds, each moving them further.
set block [ord::get_db_block]
set masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]

proc mark_near {macro} {
  set front [list $macro]
  for {set step 0} {$step < 3} {incr step} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 64} continue
        foreach pin [$net getITerms] {
          set other [$pin getInst]
          if {$other eq $macro || [[$other getMaster] isBlock] || [info exists ::near([$other getName])]} continue
          set ::near([$other getName]) 1
          lappend next $other
        }
      }
    }
    set front $next
  }
}

set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $masters} {
    lappend boxes [list $inst [$inst getBBox]]
  }
}
set channels {}
foreach lower $boxes {
  foreach upper $boxes {
    lassign $lower lower_inst lower_box
    lassign $upper upper_inst upper_box
    if {[$upper_box yMin] <= [$lower_box yMax]} continue
    if {[$upper_box xMax] <= [$lower_box xMin] || [$upper_box xMin] >= [$lower_box xMax]} continue
    if {[$upper_box yMin] - [$lower_box yMax] > 2 * [ord::microns_to_dbu $::env(MACRO_CHANNEL)]} continue
    mark_near $lower_inst
    mark_near $upper_inst
    lappend channels [list [expr {min([$lower_box xMin], [$upper_box xMin]) - $halo}] [$lower_box yMax] \
      [expr {max([$lower_box xMax], [$upper_box xMax]) + $halo}] [$upper_box yMin]]
  }
}

proc channel_intruders {block channels} {
  set intruders {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    if {[regexp {^sg13g2_(buf|inv|dlygate|fill|decap|antennanp)} [[$inst getMaster] getName]]} continue
    if {[info exists ::near([$inst getName])]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach channel $channels {
      lassign $channel left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        lappend intruders [list $inst $left $right]
      }
    }
  }
  return $intruders
}

for {set round 1} {$round <= 3} {incr round} {
  set intruders [channel_intruders $block $channels]
  if {[llength $intruders] == 0} break
  set margin [ord::microns_to_dbu [expr {10.0 * $round}]]
  foreach intruder $intruders {
    lassign $intruder inst left right
    set box [$inst getBBox]
    if {[$box xMin] - $left < $right - [$box xMax]} {
      set x [expr {$left - $margin - [$box getDX]}]
    } else {
      set x [expr {$right + $margin}]
    }
    $inst setLocation $x [$box yMin]
  }
  utl::info FLW 938 "Channel round $round: [llength $intruders] cells moved out of the macro channels, such as [[lindex $intruders 0 0] getName]."
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  check_placement -verbose
}
set intruders [channel_intruders $block $channels]
if {[llength $intruders]} {
  utl::warn FLW 939 "[llength $intruders] cells stay in the macro channels after three rounds."
}

# SUPPLY PINS
# Cells added since the grid, by repair, scan stitching and tie fanout, join the supply nets.
global_connect
