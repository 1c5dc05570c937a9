# PROCESS MONITOR KEEP-OUT
set block [ord::get_db_block]
set core [$block getCoreArea]
set size [ord::microns_to_dbu $::env(MONITOR_SIZE)]
set left [expr {[$core xMax] - $size}]
set bottom [expr {[$core yMax] - $size}]
# The Metal1 obstruction cuts the supply rail along the row below the keep-out, so the placement
# blockage reaches two rows further down and a little further west than the routing blockages.
set margin [ord::microns_to_dbu 7.56]
odb::dbBlockage_create $block [expr {$left - $margin}] [expr {$bottom - $margin}] [$core xMax] [$core yMax]
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $left $bottom [$core xMax] [$core yMax]
}

# MACRO CHANNELS
# Metal2 and Metal4 run upright and both are blocked over the SRAMs, so nothing can cross a macro
# column vertically. Logic in the channels between stacked macros tied channels together across
# macros, and a trial global route overflowed by 33,609 over the macros, so global placement keeps
# out of them. The lower part of each channel is a soft blockage: the global placer leaves it empty,
# and the detailed placer takes the repeaters and clock buffers that repair and the tree put on the
# long nets between the columns' far ends and the spine. Run C blocked it hard, and legalisation then
# moved those buffers up to 800 um or failed (DPL-0036). The strip of PIN_STRIP_ROWS rows under the
# upper macro's pins gets a hard blockage of its own, which pin_strips.tcl turns into a region for
# that macro's tie cells, read capture and clock gates before detailed placement.
set masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set row [ord::microns_to_dbu 3.78]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $masters} {
    lappend boxes [$inst getBBox]
  }
}
set channels 0
foreach lower $boxes {
  foreach upper $boxes {
    if {[$upper yMin] <= [$lower yMax]} continue
    if {[$upper xMax] <= [$lower xMin] || [$upper xMin] >= [$lower xMax]} continue
    if {[$upper yMin] - [$lower yMax] > 2 * [ord::microns_to_dbu $::env(MACRO_CHANNEL)]} continue
    set left [expr {min([$lower xMin], [$upper xMin]) - $halo}]
    set right [expr {max([$lower xMax], [$upper xMax]) + $halo}]
    # the strip's bottom snaps down to the row grid, so that it holds PIN_STRIP_ROWS whole rows
    set strip [expr {[$upper yMin] - $halo - $::env(PIN_STRIP_ROWS) * $row}]
    set strip [expr {[$core yMin] + (($strip - [$core yMin]) / $row) * $row}]
    # Only the part between both macros takes repeaters. At its ends the detailed placer pushed
    # capture flops and gates from the crowded edge strip into the rows, so the ends stay hard.
    set inner_left [expr {max([$lower xMin], [$upper xMin])}]
    set inner_right [expr {min([$lower xMax], [$upper xMax])}]
    odb::dbBlockage_create $block $left [$lower yMax] $inner_left $strip
    set repeaters [odb::dbBlockage_create $block $inner_left [$lower yMax] $inner_right $strip]
    $repeaters setSoft
    odb::dbBlockage_create $block $inner_right [$lower yMax] $right $strip
    odb::dbBlockage_create $block $left $strip $right [$upper yMin]
    incr channels
  }
}
utl::info FLW 931 "Soft placement blockages for repeaters and hard ones for pin strips over $channels macro channels."
