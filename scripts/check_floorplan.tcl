# RESULTS
set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}
proc pass {message} {
  puts "ok: $message"
}
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: the flow setting $name can't be read"
    exit 1
  }
  return $::env($name)
}

# DATABASE
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
if {![file readable $database]} {
  puts "FAIL: $database can't be read"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL: $database holds no design"
  exit 1
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]

# OUTLINE
# The die is held at the locked outline, a DIE_SIDE square.
set side [setting DIE_SIDE]
if {abs([um [$die dx]] - $side) > 0.01 || abs([um [$die dy]] - $side) > 0.01 || [$die xMin] != 0 || [$die yMin] != 0} {
  fail [format "the die is %.2f x %.2f um, not the locked %s um square" [um [$die dx]] [um [$die dy]] $side]
} else {
  pass "the die is the locked $side um square"
}

# UTILISATION
set cell_area 0.0
set macro_area 0.0
set cells {}
set macros {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isCore]} {
    # filler and decap cells of the routed database fill what is left, and count as free area
    if {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
    lappend cells $inst
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
}
set utilisation [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
set target [setting CORE_TARGET_UTILIZATION]
set ceiling [setting PLACED_UTILIZATION_LIMIT]
puts [format "cells %d (%.0f um2), macros %d (%.0f um2), utilisation %.1f%%" [llength $cells] $cell_area [llength $macros] $macro_area $utilisation]
if {$target != 52} {
  fail "the starting utilisation is $target%, not 52%"
} elseif {$utilisation < $target - 2 || $utilisation > $ceiling} {
  fail [format "utilisation %.1f%% lies outside %d%% to %d%%" $utilisation [expr {$target - 2}] $ceiling]
} else {
  pass [format "utilisation %.1f%% from a start of %d%%" $utilisation $target]
}
if {![llength $cells] || $unplaced} {
  fail "$unplaced of [llength $cells] cells are not placed"
}

# KEEP-OUT
set size [setting MONITOR_SIZE]
set keep_left [expr {$core_right - $size}]
set keep_bottom [expr {$core_top - $size}]
proc covers {box left bottom right top} {
  return [expr {[um [$box xMin]] <= $left + 0.01 && [um [$box yMin]] <= $bottom + 0.01 \
    && [um [$box xMax]] >= $right - 0.01 && [um [$box yMax]] >= $top - 0.01}]
}
set hard_blockage 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox] $keep_left $keep_bottom $core_right $core_top]} {
    set hard_blockage 1
  }
}
if {$hard_blockage} {
  pass "hard placement blockage over the $size um keep-out"
} else {
  fail "no hard placement blockage covers the keep-out"
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne "NULL" && [covers $box $keep_left $keep_bottom $core_right $core_top]} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  if {$layer ni $blocked_layers} {
    fail "no routing blockage on $layer over the keep-out"
  }
}
if {[llength $blocked_layers] >= 4} {
  pass "routing blockages on [lsort -unique $blocked_layers]"
}
set intruders 0
foreach inst [concat $cells $macros] {
  set box [$inst getBBox]
  if {[um [$box xMax]] > $keep_left + 0.001 && [um [$box yMax]] > $keep_bottom + 0.001
      && [um [$box xMin]] < $core_right - 0.001 && [um [$box yMin]] < $core_top - 0.001} {
    incr intruders
    if {$intruders <= 5} {
      puts "  [$inst getName] lies in the keep-out"
    }
  }
}
if {$intruders} {
  fail "$intruders instances in the keep-out"
} else {
  pass "no instance in the keep-out"
}

# PAD SIDES
proc side_of {inst} {
  global die
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [list [list W [expr {$x - [$die xMin]}]] [list E [expr {[$die xMax] - $x}]] \
    [list S [expr {$y - [$die yMin]}]] [list N [expr {[$die yMax] - $y}]]]
  return [lindex [lsort -real -index 1 $distances] 0 0]
}
set port_sides {
  clk_core N clk_io N spi_sck N spi_cs_n N spi_mosi N spi_miso N rst_n N test_mode N scan_en N bist_mode N
  scan_in* N scan_out* N tuner0_* W tuner1_* W tuner2_* S tuner3_* S dec_* E irq E
}
set ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {pattern side} $port_sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set pad ""
  if {[$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        set pad [$iterm getInst]
      }
    }
  }
  if {$expected eq ""} {
    fail "port $name has no side in the plan"
  } elseif {$pad eq ""} {
    fail "port $name reaches no pad"
  } elseif {![$pad isPlaced]} {
    fail "pad [$pad getName] of $name is not placed"
  } elseif {[side_of $pad] ne $expected} {
    fail "port $name has its pad on side [side_of $pad], not $expected"
  } else {
    incr ports
  }
}
set supply_expected {N {1 1 1 1} E {1 1 1 1} S {2 2 1 1} W {2 2 1 1}}
foreach side {N E S W} {
  set counts {0 0 0 0}
  foreach inst [$block getInsts] {
    set index [lsearch {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} [[$inst getMaster] getName]]
    if {$index >= 0 && [side_of $inst] eq $side} {
      lset counts $index [expr {[lindex $counts $index] + 1}]
    }
  }
  if {$counts ne [dict get $supply_expected $side]} {
    fail "side $side has supply pads VDD VSS IOVDD IOVSS $counts, not [dict get $supply_expected $side]"
  }
}
if {$ports != 60} {
  fail "$ports of the 60 signal ports sit on their side"
} else {
  pass "60 signal ports on their sides, supply pads per side as planned"
}

# MACROS
set columns(west) {u_rx_buffer0/u_rxb u_rx_buffer1/u_rxb u_est0 u_est1 u_est2 u_cov}
set columns(east) {u_rx_buffer2/u_rxb u_rx_buffer3/u_rxb u_est3 u_est4 u_est5 u_inv}
set strip [setting EDGE_STRIP_WIDTH]
set halo [setting MACRO_HALO]
set channel [setting MACRO_CHANNEL]
set spine_min [setting SPINE_MIN_WIDTH]
if {[llength $macros] != 12} {
  fail "[llength $macros] macros, not 12"
}
set edges(west) {}
set edges(east) {}
set column_macros(west) {}
set column_macros(east) {}
foreach side {west east} {
  set below $core_bottom
  foreach name $columns($side) {
    set pattern "(^|\[./\])[string map {/ {[./]}} $name]\[./\]u_macro$"
    set found [lsearch -all -inline -regexp [lmap inst $macros {$inst getName}] $pattern]
    if {[llength $found] != 1} {
      fail "macro $name matches [llength $found] instances"
      continue
    }
    set inst [$block findInst [lindex $found 0]]
    lappend column_macros($side) $inst
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    if {$orient ni {R0 MY}} {
      fail "$name has orientation $orient, so its pins do not face down"
    }
    if {$status ne "FIRM" && $status ne "FIXED" && $status ne "LOCKED"} {
      fail "$name is $status, not fixed"
    }
    set gap [expr {[um [$box yMin]] - $below}]
    if {abs($gap - $channel) > 4.0} {
      fail [format "%s starts %.2f um above the macro or core edge below it, not %d um" $name $gap $channel]
    }
    set below [um [$box yMax]]
    if {$side eq "west"} {
      lappend edges(west) [um [$box xMax]]
      if {[um [$box xMin]] < $core_left + $strip + $halo - 0.01} {
        fail "$name leaves less than the $strip um strip and $halo um halo on the west"
      }
    } else {
      lappend edges(east) [um [$box xMin]]
      if {[um [$box xMax]] > $core_right - $strip - $halo + 0.01} {
        fail "$name leaves less than the $strip um strip and $halo um halo on the east"
      }
    }
    if {[um [$box xMin]] < $core_left || [um [$box xMax]] > $core_right || [um [$box yMax]] > $core_top} {
      fail "$name lies outside the core"
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
foreach side {west east} {
  if {[llength $edges($side)] && [tcl::mathfunc::max {*}$edges($side)] - [tcl::mathfunc::min {*}$edges($side)] > 1.0} {
    fail "the $side column's spine edges [lsort -real $edges($side)] are not aligned"
  }
}
if {[llength $edges(west)] == 6 && [llength $edges(east)] == 6} {
  set spine [expr {[tcl::mathfunc::min {*}$edges(east)] - [tcl::mathfunc::max {*}$edges(west)] - 2 * $halo}]
  if {$spine < $spine_min} {
    fail [format "spine %.2f um is below %d um" $spine $spine_min]
  } else {
    pass [format "two columns of six macros, R0 or MY, %d um channels, spine %.2f um" $channel $spine]
  }
}

# MACRO CHANNELS
# A channel between stacked macros holds no logic except, in the strip under the upper macro's pins,
# members of that macro's pin-strip group that connect to the macro directly (its tie cells, read-data
# gates, clock gates and input diodes) or through at most two other members of the group (the
# wrapper's capture flops behind a read-data gate, and the second gate before such a flop), and below
# the strip, repeaters (buffers, inverters and delay cells of repair and the clock tree) and cells
# within three steps of either macro (their read capture and write logic), beside filler.
# Marks the members of a pin-strip group that reach the macro within that many steps through other
# members: ::reach(instance name) is set for each.
proc mark_reach {macro group steps} {
  set front [list $macro]
  for {set step 0} {$step <= $steps} {incr step} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        # supply nets reach every cell: listing their pins at each step kept the check on run C's final
        # database for over an hour
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 64} continue
        foreach pin [$net getITerms] {
          set other [$pin getInst]
          if {$other eq $macro || [$other getGroup] ne $group || [info exists ::reach([$other getName])]} continue
          set ::reach([$other getName]) 1
          lappend next $other
        }
      }
    }
    set front $next
  }
}
proc touches {inst macro} {
  return [info exists ::reach([$inst getName])]
}
# Marks every cell that reaches the macro within three steps, through any cell but another macro:
# ::near(instance name) is set for each.
proc mark_near {macro} {
  set front [list $macro]
  for {set step 0} {$step < 3} {incr step} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 64} continue
        foreach pin [$net getITerms] {
          set other [$pin getInst]
          if {$other eq $macro || [[$other getMaster] isBlock] || [info exists ::near([$other getName])]} continue
          set ::near([$other getName]) 1
          lappend next $other
        }
      }
    }
    set front $next
  }
}
set halo_dbu [ord::microns_to_dbu $halo]
set channel_boxes {}
foreach side {west east} {
  set stack $column_macros($side)
  for {set i 1} {$i < [llength $stack]} {incr i} {
    set lower [[lindex $stack [expr {$i - 1}]] getBBox]
    set upper_inst [lindex $stack $i]
    set upper [$upper_inst getBBox]
    mark_near $upper_inst
    mark_near [lindex $stack [expr {$i - 1}]]
    set strip_group [$block findGroup "pin_strip_[$upper_inst getName]"]
    set strip_bottom [$upper yMin]
    if {$strip_group ne "NULL"} {
      mark_reach $upper_inst $strip_group 2
      foreach region_box [[$strip_group getRegion] getBoundaries] {
        set strip_bottom [expr {min($strip_bottom, [$region_box yMin])}]
      }
    }
    lappend channel_boxes [list [expr {min([$lower xMin], [$upper xMin]) - $halo_dbu}] [$lower yMax] \
      [expr {max([$lower xMax], [$upper xMax]) + $halo_dbu}] [$upper yMin] $upper_inst $strip_bottom]
  }
}
set intruders {}
set strip_cells 0
set channel_diodes 0
set channel_repeaters 0
set macro_logic 0
foreach inst $cells {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach channel_box $channel_boxes {
    lassign $channel_box left bottom right top macro strip_bottom
    if {$x < $left || $x > $right || $y < $bottom || $y > $top} continue
    set master [[$inst getMaster] getName]
    set group [$inst getGroup]
    if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} {
    } elseif {$master eq "sg13g2_antennanp"} {
      # a diode of the antenna repair, placed on the nearest free site to its wire; counted, not logic
      incr channel_diodes
    } elseif {$group ne "NULL" && [$group getName] eq "pin_strip_[$macro getName]" && [touches $inst $macro]} {
      incr strip_cells
    } elseif {$group eq "NULL" && [$box yMax] <= $strip_bottom && [regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      incr channel_repeaters
    } elseif {$group eq "NULL" && [$box yMax] <= $strip_bottom && [info exists ::near([$inst getName])]} {
      incr macro_logic
    } else {
      lappend intruders [$inst getName]
    }
  }
}
if {[llength $channel_boxes] != 10} {
  fail "[llength $channel_boxes] macro channels found, not 10"
} elseif {[llength $intruders]} {
  fail "[llength $intruders] cells in the macro channels outside their macro's pin-strip group, such as [lrange $intruders 0 2]"
} else {
  pass "10 macro channels hold only the $strip_cells pin-strip cells of their macros, $channel_repeaters repeaters and $macro_logic cells of the two macros' own logic below the strips, and $channel_diodes antenna diodes"
}

# PORT REGISTERS
# The first register of each west and east input pad, and the register behind each output pad there,
# has its centre in the edge strip on the pad's side, reached through at most four buffers or hold
# delay cells.
proc port_registers {net direction depth} {
  if {$net eq "NULL" || $depth > 4} {
    return {}
  }
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set buffer [regexp {^sg13g2_(buf_|dlygate)} [$master getName]]
    if {$direction eq "in" && [$iterm isInputSignal]} {
      if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
        lappend registers $inst
      } elseif {$buffer} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend registers {*}[port_registers [$output getNet] in [expr {$depth + 1}]]
          }
        }
      }
    } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
      if {[$master isSequential]} {
        lappend registers $inst
      } elseif {$buffer} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend registers {*}[port_registers [$input getNet] out [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return $registers
}
set edge_registers 0
set edge_pads 0
set misplaced {}
set unregistered {}
foreach pad [$block getInsts] {
  set pad_master [[$pad getMaster] getName]
  if {$pad_master eq "sg13g2_IOPadIn"} {
    set registers [port_registers [[$pad findITerm p2c] getNet] in 0]
  } elseif {$pad_master eq "sg13g2_IOPadOut30mA"} {
    set registers [port_registers [[$pad findITerm c2p] getNet] out 0]
  } else {
    continue
  }
  set pad_box [$pad getBBox]
  if {[um [$pad_box xMax]] <= $core_left} {
    set side west
  } elseif {[um [$pad_box xMin]] >= $core_right} {
    set side east
  } else {
    continue
  }
  incr edge_pads
  if {![llength $registers]} {
    lappend unregistered [$pad getName]
  }
  foreach register $registers {
    set box [$register getBBox]
    set center [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    if {($side eq "west" && $center > $core_left + $strip) || ($side eq "east" && $center < $core_right - $strip)} {
      lappend misplaced [$register getName]
    } else {
      incr edge_registers
    }
  }
}
if {!$edge_pads || !$edge_registers} {
  fail "no port register of a west or east signal pad found"
} elseif {[llength $misplaced]} {
  fail "[llength $misplaced] port registers outside the $strip um edge strip on their pad's side, such as [lrange $misplaced 0 2]"
} else {
  pass "$edge_registers port registers of $edge_pads west and east signal pads in the edge strips"
}
if {[llength $unregistered]} {
  puts "note: no register found behind [llength $unregistered] west or east pads: [lrange $unregistered 0 5]"
}

# SCAN CHAINS
proc net_of {inst_name pin} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [[$inst findITerm $pin] getNet]
}
set scan_flops {}
foreach inst $cells {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend scan_flops [$inst getName]
  }
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    fail "[$inst getName] is not a scan flop"
  }
}
set test_mode [net_of u_pad_test_mode p2c]
set scan_enable [net_of u_pad_scan_en p2c]
set chain_count [setting SCAN_CHAINS]

# Repair buffers may sit on any scan net, so loads are followed through them and drivers traced back.
# On the routed database the clock tree stage's hold repair adds delay cells on the chains as well.
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master]}]
}
proc loads_of {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend loads {*}[loads_of [[$inst findITerm X] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set lengths {}
set visited [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [net_of u_pad_scan_in_$chain p2c]
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL" && !$ended} {
    set next NULL
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
        if {[dict exists $visited [$inst getName]]} {
          fail "chain $chain enters [$inst getName] a second time"
          set ended 1
          break
        }
        dict set visited [$inst getName] $chain
        incr length
        set last $inst
        set next [[$inst findITerm Q] getNet]
      } elseif {$pin eq "D" && [string match sg13g2_dll* $master]} {
        set next [[$inst findITerm Q] getNet]
      } elseif {$pin eq "A1" && [string match sg13g2_mux2* $master]} {
        set reaches 0
        foreach load [loads_of [[$inst findITerm X] getNet]] {
          if {[[$load getInst] getName] eq "u_pad_scan_out_$chain"} {
            set reaches 1
          }
        }
        if {$reaches && [source_of [[$inst findITerm S] getNet]] eq $test_mode} {
          set ended 1
        }
      }
    }
    if {!$ended} {
      set net $next
    }
  }
  if {!$ended} {
    fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\] under test_mode"
  }
  if {$last ne ""} {
    foreach iterm [loads_of [[$last findITerm Q] getNet]] {
      if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] isSequential]} {
        fail "chain $chain ends on [$last getName], whose Q feeds a register directly"
      }
    }
  }
  lappend lengths $length
}
set stray 0
set off_enable 0
foreach name $scan_flops {
  if {![dict exists $visited $name]} {
    incr stray
  }
  if {[source_of [net_of $name SCE]] ne $scan_enable} {
    incr off_enable
  }
}
if {$off_enable} {
  fail "$off_enable scan flops have their scan enable off scan_en"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$stray} {
  fail "$stray of [llength $scan_flops] scan flops are in no chain"
}
if {![llength $scan_flops] || $longest > 1.05 * $shortest} {
  fail "chain lengths $lengths differ by more than 5%"
} else {
  pass "$chain_count chains of $lengths flops on scan_in and scan_out"
}

# ROUTING LAYERS
set top_layer [setting MAX_ROUTING_LAYER]
set bottom_layer [setting MIN_ROUTING_LAYER]
if {$top_layer ne "Metal5"} {
  fail "signals route up to $top_layer, not Metal5"
} else {
  pass "signals route on $bottom_layer to $top_layer"
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
