# SCAN CHAINS
# Chains are stitched by location after global placement. Registers are grouped by clock and edge, so a
# chain passes from one clock tree to another at most a few times, each time through a lockup latch.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set band [ord::microns_to_dbu 60]

proc ::scan_net {block pin_name} {
  lassign [split $pin_name /] inst_name term_name
  set iterm [[$block findInst $inst_name] findITerm $term_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${inst_name}_$term_name]
    $iterm connect $net
  }
  return $net
}

proc ::scan_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc ::scan_new_cell {block master name near} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Domains in stitching order: falling edges ahead of rising ones, so every change of tree leaves a
# register that launches on the rising edge.
set domains {}
foreach clock {clk_core clk_io spi_sck} {
  foreach edge {fall rise} {
    set members {}
    foreach register [all_registers -${edge}_clock $clock -edge_triggered -cells] {
      set inst [sta::sta_to_db_inst $register]
      if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend members $inst
      }
    }
    if {[llength $members]} {
      lappend domains [list $clock $edge $members]
    }
  }
}

set ordered {}
set seen [dict create]
foreach domain $domains {
  lassign $domain clock edge members
  set keyed {}
  foreach inst $members {
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst $clock]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lrange $item 2 3]
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops != [llength $ordered]} {
  utl::error FLW 930 "[expr {$scan_flops - [llength $ordered]}] of $scan_flops scan flops have no clock of the SDC."
}

# A first synchroniser stage, or any flop whose Q feeds a D directly, must not end a chain.
proc ::scan_may_end {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] isSequential]} {
      return 0
    }
  }
  return 1
}

set scan_enable [scan_net $block u_pad_scan_en/p2c]
set test_mode [scan_net $block u_pad_test_mode/p2c]
set total [llength $ordered]
set start 0
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set members [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length

  set last [expr {[llength $members] - 1}]
  while {$last > 0 && ![scan_may_end [lindex $members $last 0]]} {
    incr last -1
  }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

  set previous [scan_net $block u_pad_scan_in_$chain/p2c]
  set previous_clock ""
  set previous_inst ""
  set latches 0
  foreach member $members {
    lassign $member inst clock
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set name scan_lockup_${chain}_$latches
      set latch [scan_new_cell $block sg13g2_dllrq_1 $name $previous_inst]
      set tie [scan_new_cell $block sg13g2_tiehi ${name}_tie $previous_inst]
      set tie_net [odb::dbNet_create $block ${name}_reset_n]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $previous
      incr latches
    }
    scan_connect [$inst findITerm SCD] $previous
    scan_connect [$inst findITerm SCE] $scan_enable
    set previous [[$inst findITerm Q] getNet]
    set previous_clock $clock
    set previous_inst $inst
  }

  # The chain's end reaches its pad through a mux that test_mode selects.
  set pad_pin [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
  set functional [$pad_pin getNet]
  set mux [scan_new_cell $block sg13g2_mux2_1 scan_out_mux_$chain $previous_inst]
  [$mux findITerm A0] connect $functional
  [$mux findITerm A1] connect $previous
  [$mux findITerm S] connect $test_mode
  set out_net [odb::dbNet_create $block scan_out_chain_$chain]
  $pad_pin disconnect
  $pad_pin connect $out_net
  [$mux findITerm X] connect $out_net

  puts $report "chain $chain scan_in_$chain scan_out_$chain length [llength $members] lockup_latches $latches"
  puts "Scan chain $chain: [llength $members] flops, $latches lockup latches"
}
close $report
