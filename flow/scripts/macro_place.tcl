# MACRO COLUMNS
# Listed from the bottom. Each name is matched as the last levels of the macro's hierarchical
# instance name, after the wrapper's own u_macro.
set columns(west) {u_rx_buffer0/u_rxb u_rx_buffer1/u_rxb u_est0 u_est1 u_est2 u_cov}
set columns(east) {u_rx_buffer2/u_rxb u_rx_buffer3/u_rxb u_est3 u_est4 u_est5 u_inv}
set orientation(west) R0
set orientation(east) MY

set block [ord::get_db_block]
set masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $masters} {
    lappend macros $inst
  }
}
if {[llength $macros] != 12} {
  utl::error FLW 920 "Found [llength $macros] SRAM macros of $masters, not 12."
}

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set site_width 0.48
set row_height 3.78
set column_width [ord::dbu_to_microns [[[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getWidth]]

# The columns' inner edges line up on the spine, so the narrower buffers leave room in the edge strips.
set spine_left [expr {$core_left + $::env(EDGE_STRIP_WIDTH) + 2 * $::env(MACRO_HALO) + $column_width}]
set spine_right [expr {$core_right - $::env(EDGE_STRIP_WIDTH) - 2 * $::env(MACRO_HALO) - $column_width}]

foreach side {west east} {
  set y [expr {$core_bottom + $::env(MACRO_CHANNEL)}]
  foreach name $columns($side) {
    set pattern "(^|\[./\])[string map {/ {[./]}} $name]\[./\]u_macro$"
    set found {}
    foreach inst $macros {
      if {[regexp $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      utl::error FLW 921 "Macro $name matches [llength $found] instances."
    }
    set inst [lindex $found 0]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    # Snapping to the site grid moves each macro towards the spine, so the edge strips keep their width.
    if {$side eq "west"} {
      set x [expr {$spine_left - $::env(MACRO_HALO) - $width}]
      set x [expr {$core_left + ceil(($x - $core_left) / $site_width - 1e-6) * $site_width}]
    } else {
      set x [expr {$spine_right + $::env(MACRO_HALO)}]
      set x [expr {$core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width}]
    }
    set y [expr {$core_bottom + ceil(($y - $core_bottom) / $row_height) * $row_height}]
    $inst setOrient $orientation($side)
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "Macro %-45s %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] $orientation($side) $x $y]
    set y [expr {$y + $height + $::env(MACRO_CHANNEL)}]
  }
}
