# SCAN FLOPS
# Flops turn into scan flops on the synthesised database, before the floorplan reads its SDC: scan_replace
# swaps instances, which would leave the SDC's exceptions on those registers empty, and it crashes here
# once the power grid exists.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb

proc plain_flops {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# The database is written only when something changed, so a rerun leaves the later stages up to date.
if {[plain_flops]} {
  set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing clock_mix
  scan_replace
  if {[plain_flops]} {
    utl::error FLW 940 "[plain_flops] flops have no scan equivalent."
  }
  write_db $::env(RESULTS_DIR)/1_synth.odb
}
