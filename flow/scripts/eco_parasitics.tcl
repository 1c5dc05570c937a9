# Parasitics of the routed ECO (flow/scripts/eco_extract.tcl, flow/scripts/eco.tcl).
# PARASITICS
# Extracted parasitics stay on one corner when two are loaded: on run C's routed database the stage
# read setup +1.71 ns after extract_parasitics, where the same extraction written out and read back
# for each corner gives -1.31 ns (runs/eco.rst). The extraction is therefore written and read back
# per corner, with the slow copy's capacitance unit at 1.12 pF and the fast one's at 0.88 pF, the
# corner factors that sign-off applies to the same rules' nominal capacitance.
proc eco_corner_parasitics {tag {read 0}} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set base $::env(RESULTS_DIR)/5_eco_$tag
  write_spef $base.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set in [open $base.spef r]
    set out [open $base.$corner.spef w]
    set replaced 0
    while {[gets $in line] >= 0} {
      if {!$replaced && [string match {\*C_UNIT *} $line]} {
        if {$line ne "*C_UNIT 1 PF"} {
          utl::error FLW 954 "Unexpected capacitance unit in $base.spef: $line"
        }
        set line "*C_UNIT $scale PF"
        set replaced 1
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$replaced} {
      utl::error FLW 955 "No capacitance unit in $base.spef."
    }
    if {$read} {
      read_spef -corner $corner $base.$corner.spef
    }
  }
}

# Reads the per-corner copies that eco_corner_parasitics wrote.
proc eco_read_parasitics {tag} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_$tag.$corner.spef
  }
}
