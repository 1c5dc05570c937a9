# PROCESS MONITOR KEEP-OUT
set block [ord::get_db_block]
set core [$block getCoreArea]
set size [ord::microns_to_dbu $::env(MONITOR_SIZE)]
set left [expr {[$core xMax] - $size}]
set bottom [expr {[$core yMax] - $size}]
odb::dbBlockage_create $block $left $bottom [$core xMax] [$core yMax]
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $left $bottom [$core xMax] [$core yMax]
}
