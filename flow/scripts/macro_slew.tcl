# Slew at every SRAM input pin of a database at the slow corner, with one parasitic source:
# RC_MODE = spef (sign-off's extraction RC_SPEF) or global (the flow's global-route estimate with the
# layer file RC_LAYERS). Writes RC_OUT: pin, pin slew, driver slew (ns), wire capacitance (pF),
# driver cell and the driver's distance from the pin (um). Timing reads the kit's slow views.
read_db $::env(RC_DB)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
foreach master $macro_masters {
  read_liberty $kit/${master}_slow_1p08V_125C.lib
}
source $::env(KARIBA_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
if {$::env(RC_MODE) eq "spef"} {
  read_spef $::env(RC_SPEF)
} elseif {$::env(RC_MODE) eq "global"} {
  source $::env(RC_LAYERS)
  source $::env(FASTROUTE_TCL)
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
} else {
  utl::error FLW 965 "RC_MODE is $::env(RC_MODE), not spef or global."
}

array set scene_keys {}
set scene [sta::parse_scene_or_default scene_keys]
set out [open $::env(RC_OUT) w]
set pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} continue
    set driver_pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found dx dy
    set cap [expr {[[get_nets [$net getName]] wire_capacitance $scene max] * 1e12}]
    puts $out [format "%s\t%.4f\t%.4f\t%.4f\t%s\t%.0f" $name [get_property $pin slew_max] \
      [get_property $driver_pin slew_max] $cap [[[$driver getInst] getMaster] getName] \
      [expr {(abs($x - $dx) + abs($y - $dy)) / 1000.0}]]
    incr pins
  }
}
close $out
if {$pins == 0} {
  utl::error FLW 966 "No SRAM input pin found in $::env(RC_DB)."
}
utl::info FLW 967 "$pins SRAM input pins written to $::env(RC_OUT)."
