# PIN STRIPS
# The PIN_STRIP_ROWS rows under each stacked macro's pins stay blocked through global placement and
# repair. Here each becomes an exclusive region that holds only that macro's tie cells, the gates that
# its read data drives, the wrapper's capture flops behind them, the wrapper's clock gates, and from
# the global route step on the antenna diodes at its inputs. Left open, the strips took repair
# buffers, clock buffers and logic of other macros: on the third placement 271 of the 385 nets that
# global routing left over the macros had all their pins inside one column. Regions placed before
# global placement made it diverge (GPL-0304), so the cells are moved under their pins here and
# legalised after.
#
# The read data stays at the pins because the macro's own output drives that wire after a 6.8 ns
# access at the slow corner. In run B (runs/first_full_pass.rst) the inverse macro's capture flop sat
# above the macro while its pins face down, so the first gate drove 372 fF around the macro, and the
# wrapper's clock gate sat 120 um above the macro and drove the clock pin through 320 fF with a
# 2.0 ns edge. Capture flops and clock gates therefore move under their pins too.
set block [ord::get_db_block]
set masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set row [ord::microns_to_dbu 3.78]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]

# The macro's wrapper prefix: u_core.u_pipeline/u_inverse_unit.u_inv.u_macro gives
# u_core.u_pipeline/u_inverse_unit.u_inv.
proc wrapper_prefix {macro} {
  return [string range [$macro getName] 0 end-[string length u_macro]]
}

# Moves an instance under a pin, into the group if there is one.
proc move_under_pin {inst pin_box y group} {
  $inst setLocation [$pin_box xMin] $y
  if {$group ne ""} {
    $group addInst $inst
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

set fenced 0
set read_gates 0
set capture_flops 0
set clock_gates 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ni $masters} continue
  set box [$macro getBBox]
  set prefix [wrapper_prefix $macro]

  # the strip's blockage (blockages.tcl), if the macro sits above a channel
  set strip_blockage ""
  foreach blockage [$block getBlockages] {
    set candidate [$blockage getBBox]
    if {[$candidate yMax] == [$box yMin] && [$candidate xMin] < [$box xMax] && [$candidate xMax] > [$box xMin]} {
      set strip_blockage $blockage
    }
  }
  # without a strip, the cells go to the row under the macro's halo
  set strip_bottom [expr {[$box yMin] - $halo - $::env(PIN_STRIP_ROWS) * $row}]
  set group ""
  if {$strip_blockage ne ""} {
    # the blockage's box goes with it, so its edges are read first
    set area [$strip_blockage getBBox]
    set left [$area xMin]
    set right [$area xMax]
    set strip_bottom [$area yMin]
    odb::dbBlockage_destroy $strip_blockage
    set name "pin_strip_[$macro getName]"
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $left $strip_bottom $right [$box yMin]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region $name]
    # The rows run on past the strip's ends, and the placer left 16.8 um capture flops across an end
    # (DPL-0008 on nine flops at the strips' last pins), so a blockage of a few sites closes each end.
    set end_width [ord::microns_to_dbu 4.8]
    odb::dbBlockage_create $block [expr {$left - $end_width}] $strip_bottom $left [$box yMin]
    odb::dbBlockage_create $block $right $strip_bottom [expr {$right + $end_width}] [$box yMin]
  }
  # the strip's top and bottom rows
  set near_y [expr {$strip_bottom + ($::env(PIN_STRIP_ROWS) - 1) * $row}]
  set far_y $strip_bottom

  # the wrapper's clock gates, each under the clock pin it drives
  foreach iterm [$macro getITerms] {
    if {![string match *CLK [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {![$pin isOutputSignal] || [[$inst getMaster] getName] ni $gate_masters} continue
      if {[$inst getGroup] ne "NULL"} continue
      move_under_pin $inst [$iterm getBBox] $near_y $group
      incr clock_gates
    }
  }
  if {$group eq ""} continue

  # tie cells whose only load is a pin of this macro, moved below that pin
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set tie ""
    set other_load 0
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        set tie $inst
      } elseif {$inst ne $macro} {
        set other_load 1
      }
    }
    if {$tie eq "" || $other_load || [$tie getGroup] ne "NULL"} continue
    move_under_pin $tie [$iterm getBBox] $far_y $group
    incr fenced
  }

  # gates on the macro's read data that reach no other macro, and the wrapper's capture flops
  # that they feed directly or through one more gate
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin_box [$iterm getBBox]
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {$inst eq $macro || [[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      set other_macro 0
      foreach pin [$inst getITerms] {
        set pin_net [$pin getNet]
        if {$pin_net eq "NULL" || [$pin_net getSigType] ne "SIGNAL" || [llength [$pin_net getITerms]] > 64} continue
        foreach far [$pin_net getITerms] {
          set far_inst [$far getInst]
          if {$far_inst ne $macro && [[$far_inst getMaster] isBlock]} {
            set other_macro 1
          }
        }
      }
      if {$other_macro} continue
      move_under_pin $inst $pin_box $near_y $group
      incr read_gates

      # one or two gates on, a capture flop of this macro's wrapper
      set first_out [output_net $inst]
      if {$first_out eq "NULL" || [llength [$first_out getITerms]] > 3} continue
      foreach next [$first_out getITerms] {
        set next_inst [$next getInst]
        if {$next_inst eq $inst || [$next_inst getGroup] ne "NULL"} continue
        if {[$next_inst getPlacementStatus] ne "PLACED" || [[$next_inst getMaster] isBlock]} continue
        if {[[$next_inst getMaster] isSequential]} {
          if {[string first $prefix [$next_inst getName]] != 0} continue
          move_under_pin $next_inst $pin_box $far_y $group
          incr capture_flops
          continue
        }
        set second_out [output_net $next_inst]
        if {$second_out eq "NULL" || [llength [$second_out getITerms]] != 2} continue
        foreach last [$second_out getITerms] {
          set flop [$last getInst]
          if {$flop eq $next_inst || ![[$flop getMaster] isSequential] || [$flop getGroup] ne "NULL"} continue
          if {[string first $prefix [$flop getName]] != 0} continue
          move_under_pin $next_inst $pin_box $near_y $group
          move_under_pin $flop $pin_box $far_y $group
          incr read_gates
          incr capture_flops
        }
      }
    }
  }
}
utl::info FLW 932 "$fenced tie cells, $read_gates read-data gates, $capture_flops capture flops and $clock_gates clock gates moved under the macros' pins."

# PORT REGISTERS
# The first registers of the west and east input pads, and the registers behind their output pads, go
# into the edge strip beside their pad (review finding B2), so that the west column does not stand
# between the tuner pads and their input registers. Their wires to the pads then stay short, and the
# detailed placer legalises them there.
proc port_register {net direction depth} {
  if {$net eq "NULL" || $depth > 4} {
    return {}
  }
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {$direction eq "in" && [$iterm isInputSignal]} {
      if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
        lappend registers $inst
      } elseif {[regexp {^sg13g2_(buf_|dlygate)} [$master getName]]} {
        lappend registers {*}[port_register [output_net $inst] in [expr {$depth + 1}]]
      }
    } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
      if {[$master isSequential]} {
        lappend registers $inst
      } elseif {[regexp {^sg13g2_(buf_|dlygate)} [$master getName]]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend registers {*}[port_register [$input getNet] out [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return $registers
}

set core [$block getCoreArea]
set port_registers 0
foreach pad [$block getInsts] {
  set pad_master [[$pad getMaster] getName]
  if {$pad_master eq "sg13g2_IOPadIn"} {
    set net [[$pad findITerm p2c] getNet]
    set direction in
  } elseif {$pad_master eq "sg13g2_IOPadOut30mA"} {
    set net [[$pad findITerm c2p] getNet]
    set direction out
  } else {
    continue
  }
  set pad_box [$pad getBBox]
  if {[$pad_box xMax] <= [$core xMin]} {
    set side west
  } elseif {[$pad_box xMin] >= [$core xMax]} {
    set side east
  } else {
    continue
  }
  # the monitor's keep-out fills the top of the east strip
  set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
  set top [expr {[$core yMax] - [ord::microns_to_dbu [expr {$::env(MONITOR_SIZE) + 20}]]}]
  set pad_y [expr {max([$core yMin], min($pad_y, $top))}]
  set y [expr {[$core yMin] + (($pad_y - [$core yMin]) / $row) * $row}]
  foreach register [port_register $net $direction 0] {
    if {[$register getGroup] ne "NULL"} continue
    set width [[$register getMaster] getWidth]
    # against the core edge, so that legalisation moves them inwards within the strip
    if {$side eq "west"} {
      set x [$core xMin]
    } else {
      set x [expr {[$core xMax] - $width}]
    }
    $register setLocation $x $y
    incr port_registers
  }
}
utl::info FLW 933 "$port_registers port registers moved into the west and east edge strips."
