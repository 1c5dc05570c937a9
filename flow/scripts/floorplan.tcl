# SYNTHESISED AREA
# ABC's buffers go first, as the flow would remove them anyway, so they do not size the core.
remove_buffers

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# CORE AND DIE
# The outline is held at DIE_SIDE, the square die that the frozen RTL gave at CORE_TARGET_UTILIZATION,
# so that a netlist change does not move the pad ring. The core is what the pad ring leaves of it, on
# the 3.78 um row pitch, and the utilisation that follows is reported.
set ring_depth [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) + $::env(IO_LENGTH) + $::env(CORE_TO_PAD_GAP)}]
set die_side $::env(DIE_SIDE)
set core_side [expr {floor(($die_side - 2 * $ring_depth) / 3.78) * 3.78}]
set core_low [expr {($die_side - $core_side) / 2.0}]
set core_high [expr {$core_low + $core_side}]
set ::env(DIE_AREA) "0 0 $die_side $die_side"
set ::env(CORE_AREA) "$core_low $core_low $core_high $core_high"
set utilisation [expr {100.0 * ($cell_area + $macro_area) / ($core_side * $core_side)}]
puts [format "Floorplan: utilisation %.1f%% of the core (cells and macros, ABC's buffers aside)" $utilisation]
if {$utilisation > $::env(CORE_TARGET_UTILIZATION) + 3} {
  utl::error FLW 929 [format "utilisation %.1f%% is over the %d%% that sized the outline by more than 3 points" \
    $utilisation $::env(CORE_TARGET_UTILIZATION)]
}

# SPINE
# The spine is what the two macro columns, the edge strips and the halos leave of the core width.
set column_width 0.0
set column_height 0.0
foreach master_name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  set master [[ord::get_db] findMaster $master_name]
  set column_width [expr {max($column_width, [ord::dbu_to_microns [$master getWidth]])}]
}
set large [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set small [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set column_height [expr {4 * [ord::dbu_to_microns [$large getHeight]] + 2 * [ord::dbu_to_microns [$small getHeight]] \
  + 6 * $::env(MACRO_CHANNEL)}]
set spine_width [expr {$core_side - 2 * $column_width - 2 * $::env(EDGE_STRIP_WIDTH) - 4 * $::env(MACRO_HALO)}]

# Cells of the kept datapath modules stand in the spine. Their instance names come from the netlist.
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set text [read $netlist]
close $netlist
set spine_prefixes {}
foreach module $::env(SPINE_MODULES) {
  foreach {match name} [regexp -all -inline -line "^\\s*\\\\?$module\\S*\\s+(\\S+)\\s*\\(" $text] {
    lappend spine_prefixes [string trimleft $name "\\"]
  }
}
set spine_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  foreach prefix $spine_prefixes {
    if {[string first "$prefix/" [$inst getName]] == 0} {
      set spine_cell_area [expr {$spine_cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      break
    }
  }
}
# The spine runs the full core height between the columns' inner edges, through the north band.
set spine_capacity [expr {$spine_width * $core_side * $::env(SPINE_MAX_UTILIZATION) / 100.0}]

puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f um, die %d um" $cell_area $macro_area $core_side $die_side]
puts [format "Floorplan: spine %.2f um wide, columns %.2f um high, cells %.0f um2 of %.0f um2 at %d%%, datapath %s" \
  $spine_width $column_height $spine_cell_area $spine_capacity $::env(SPINE_MAX_UTILIZATION) $spine_prefixes]
if {![llength $spine_prefixes]} {
  utl::error FLW 901 "No instance of $::env(SPINE_MODULES) in the netlist, so the spine's cells can't be counted."
}
if {$spine_width < $::env(SPINE_MIN_WIDTH)} {
  utl::error FLW 902 [format "Spine %.2f um is below %d um: the core of %.2f um is too small for two macro columns." \
    $spine_width $::env(SPINE_MIN_WIDTH) $core_side]
}
if {$spine_cell_area > $spine_capacity} {
  utl::error FLW 903 [format "Spine cells %.0f um2 exceed %.0f um2, %d%% of the spine." \
    $spine_cell_area $spine_capacity $::env(SPINE_MAX_UTILIZATION)]
}
