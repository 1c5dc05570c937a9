# ROWS
# Rows stop a halo short of each macro, so the channels keep rows between the halos.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Rows also stop at the process monitor's keep-out, so no Metal1 rail runs through it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set size [ord::microns_to_dbu $::env(MONITOR_SIZE)]
set keep_left [expr {[$core xMax] - $size}]
set keep_bottom [expr {[$core yMax] - $size}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_bottom || [$box xMax] <= $keep_left} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] x y
  set sites [expr {($keep_left - $x) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $site_width
  }
}
