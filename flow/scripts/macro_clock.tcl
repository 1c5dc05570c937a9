# Clock arrival at each SRAM macro's clock pins against the capture registers of its pin strip, at
# one corner (MC_CORNER) with that corner's extraction (MC_SPEF), written to MC_OUT as a table.
read_db $::env(MC_DB)
foreach lib $::env([string toupper $::env(MC_CORNER)]_LIB_FILES) {
  read_liberty $lib
}
source $::env(KARIBA_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MC_SPEF)
report_worst_slack -max
set block [ord::get_db_block]

proc rise_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "" || $pin eq "NULL"} {
    utl::error FLW 970 "Clock pin $pin_name is not in the design."
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    utl::error FLW 971 "Clock pin $pin_name has no arrival ($arrival)."
  }
  return $arrival
}

# The capture registers are the flops that the macro's read data reaches through at most two gates.
proc capture_registers {macro} {
  set registers {}
  set front {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend front [$iterm getNet]
    }
  }
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $front {
      foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {$inst eq $macro || ![$sink isInputSignal]} continue
        if {[[$inst getMaster] isSequential]} {
          dict set registers [$inst getName] 1
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $registers]
}

# The read port's clock: A_CLK of the single-port macros, B_CLK of the two-port receive buffers.
set out [open $::env(MC_OUT) w]
puts $out "macro\tpin\tmacro_ns\tregisters\tregister_min_ns\tregister_mean_ns\tregister_max_ns\tmacro_minus_mean_ns"
set macros 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set pin_name [expr {[$macro findITerm B_CLK] ne "NULL" ? "B_CLK" : "A_CLK"}]
  set arrival [rise_arrival "[$macro getName]/$pin_name"]
  set arrivals {}
  foreach register [capture_registers $macro] {
    lappend arrivals [rise_arrival "$register/CLK"]
  }
  if {![llength $arrivals]} {
    utl::error FLW 974 "No capture register found behind [$macro getName]."
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $out [format "%s\t%s\t%.3f\t%d\t%.3f\t%.3f\t%.3f\t%+.3f" [$macro getName] $pin_name $arrival \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] \
    [expr {$arrival - $mean}]]
  incr macros
}
close $out
if {$macros != 12} {
  utl::error FLW 972 "Found $macros macros, not 12."
}
utl::info FLW 973 "Wrote $::env(MC_OUT)."
