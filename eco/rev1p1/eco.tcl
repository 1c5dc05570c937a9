# Release 1.1 on the routed database of release 1.0: the REVISION register at SPI address 0x08 and a
# diode on each net that is within 0.5% of the cumulative antenna ratio. Existing cells keep their
# places. New cells go into sites that only filler cells take, the fillers that they displace are
# removed, and the gaps that are left are filled again. Only the nets that the change touches are
# routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set db [ord::get_db]
set site_width 480
set revision $::env(ECO_REVISION)

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    utl::error FLW 960 "No master $name."
  }
  return $found
}

proc named_registers {pattern count} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName] -> bit]} {
      dict set found $bit $inst
    }
  }
  if {[dict size $found] != $count} {
    utl::error FLW 961 "[dict size $found] registers match $pattern, not $count."
  }
  return $found
}

proc output_net {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 962 "[$inst getName] drives no net."
  }
  return $net
}

# REGISTERS
set shift_out [named_registers {^u_core\.u_spi\.shift_out\\\[(\d+)\\\]\$} 16]
set edge_count [named_registers {^u_core\.u_spi\.edge_count\\\[(\d+)\\\]\$} 6]
set header [named_registers {^u_core\.u_spi\.header\\\[(\d+)\\\]\$} 8]
utl::info FLW 963 "Registers found: 16 of shift_out, 6 of edge_count, 8 of header."

# ANTENNA NETS
# OpenROAD leaves out the pins' Metal1 in the cumulative ratio, and the kit's deck counts it: release
# 1.0 had one net at 199.44 in OpenROAD and 200.16 in the deck, 0.36% more. Nets within 0.5% of the
# limit are found with the limit lowered by 0.5% in memory, and each flagged gate gets a diode beside
# it. A margin of 1% also took three nets that the deck passes, and routing one of them again
# (_122451_, driven by an inv_1) doubled its wire and put its driver over its capacitance limit
# (runs/eco_rev1p1.rst).
set antenna_layers {Metal2 Metal3 Metal4 Metal5}
set limits [dict create]
foreach name $antenna_layers {
  set rule [[[$db getTech] findLayer $name] getDefaultAntennaRule]
  dict set limits $name [$rule getCAR]
  $rule setCAR [expr {0.995 * [$rule getCAR]}]
}
set antenna_report $::env(REPORTS_DIR)/6_eco_antenna_margin.rpt
check_antennas -report_file $antenna_report
foreach name $antenna_layers {
  [[[$db getTech] findLayer $name] getDefaultAntennaRule] setCAR [dict get $limits $name]
}
set antenna_pins [dict create]
set file [open $antenna_report r]
while {[gets $file line] >= 0} {
  if {[regexp {^Net:\s+(\S+)} $line -> net_name]} {
    if {[$block findNet $net_name] eq "NULL"} {
      utl::error FLW 964 "Net $net_name of $antenna_report is not in the database."
    }
  } elseif {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin_name]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 965 "Instance $inst_name of $antenna_report is not in the database."
    }
    set iterm [$inst findITerm $pin_name]
  } elseif {[string match *VIOLATED* $line]} {
    dict set antenna_pins $iterm 1
  }
}
close $file
set antenna_pins [dict keys $antenna_pins]
set text [read [set file [open $antenna_report r]]]
close $file
set antenna_nets [llength [regexp -all -inline -line {^Net:} $text]]
if {$antenna_nets > 0 && [llength $antenna_pins] == 0} {
  utl::error FLW 966 "$antenna_report names $antenna_nets nets and no pin."
}
utl::info FLW 967 "$antenna_nets nets within 0.5% of the antenna limit, [llength $antenna_pins] gate pins."
# The goals of the sign-off configuration allow ten diodes. More would mean a routing that differs
# from release 1.0's in more than detail.
if {[llength $antenna_pins] > 10} {
  utl::error FLW 959 "[llength $antenna_pins] gate pins within 0.5% of the antenna limit, more than 10."
}

# FREE SITES
# Each row's cells other than fillers, with macros in every row that they cover. Sites under a
# hard placement blockage or inside a region (the macros' pin strips) are taken as well. Soft
# blockages keep the macro channels for repeaters and diodes, so a diode may go there.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_bottom [tcl::mathfunc::min {*}[lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
set rows [dict create]
foreach row [$block getRows] {
  dict lappend rows [expr {([lindex [$row getOrigin] 1] - $row_bottom) / $row_height}] $row
}
set taken [dict create]
set fillers [dict create]
proc row_span {bottom top} {
  global row_bottom row_height
  return [list [expr {max(0, ($bottom - $row_bottom) / $row_height)}] \
    [expr {($top - $row_bottom - 1) / $row_height}]]
}
proc take {left bottom right top} {
  global taken
  lassign [row_span $bottom $top] first last
  for {set row $first} {$row <= $last} {incr row} {
    dict lappend taken $row [list $left $right]
  }
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lassign [row_span [$box yMin] [$box yMax]] row
    dict lappend fillers $row $inst
  } else {
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# FIXED METAL2
# A new cell under another net's Metal2 wire has pins that the router reaches only by shorting it:
# a mux placed under a fixed vertical Metal2 wire left a short at its input that four routing rounds
# kept (runs/eco_rev1p1.rst). Near the ECO's loads, the Metal2 of every net that keeps its wires
# takes its sites too, 0.3 um wider on each side for the pins' via pads.
set rerouted [dict create]
foreach {bit inst} [concat $edge_count $header] {
  dict set rerouted [[output_net $inst] getName] 1
}
foreach {bit inst} $shift_out {
  dict set rerouted [[[$inst findITerm D] getNet] getName] 1
}
foreach iterm $antenna_pins {
  dict set rerouted [[$iterm getNet] getName] 1
}
set margin 100000
set areas {}
foreach inst [concat [dict values $edge_count] [dict values $header] [dict values $shift_out] \
  [lmap iterm $antenna_pins {$iterm getInst}]] {
  set box [$inst getBBox]
  lappend areas [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
proc in_areas {box areas} {
  foreach area $areas {
    lassign $area left bottom right top
    if {[$box xMax] >= $left && [$box xMin] <= $right && [$box yMax] >= $bottom && [$box yMin] <= $top} {
      return 1
    }
  }
  return 0
}
set nearby [dict create]
foreach inst [$block getInsts] {
  if {![in_areas [$inst getBBox] $areas]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $rerouted [$net getName]]} {
      dict set nearby [$net getName] $net
    }
  }
}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set metal2 0
dict for {name net} $nearby {
  if {[$net getWire] eq "NULL"} continue
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] via_x via_y
        set boxes {}
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] eq "Metal2"} {
            lappend boxes [list [expr {[$box xMin] + $via_x}] [expr {[$box yMin] + $via_y}] \
              [expr {[$box xMax] + $via_x}] [expr {[$box yMax] + $via_y}]]
          }
        }
      } elseif {[[$shape getTechLayer] getName] eq "Metal2"} {
        set boxes [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      } else {
        set boxes {}
      }
      foreach box $boxes {
        lassign $box left bottom right top
        take [expr {$left - 300}] $bottom [expr {$right + 300}] $top
        incr metal2
      }
    }
  }
}
utl::info FLW 978 "[dict size $nearby] nets near the ECO's loads keep their wires; their $metal2 Metal2 shapes take sites."

# Nearest free span of a master's width to a point, up to 12 rows away and 80 um along each row.
proc free_site {width x y} {
  global rows row_bottom row_height taken site_width
  set target_row [expr {($y - $row_bottom) / $row_height}]
  set best {}
  set best_cost inf
  for {set offset 0} {$offset <= 12} {incr offset} {
    foreach row_index [lsort -unique [list [expr {$target_row - $offset}] [expr {$target_row + $offset}]]] {
      if {![dict exists $rows $row_index]} continue
      set edges [lsort -integer -index 0 [expr {[dict exists $taken $row_index] ? [dict get $taken $row_index] : {}}]]
      foreach row [dict get $rows $row_index] {
        lassign [$row getOrigin] row_left row_y
        set row_right [expr {$row_left + [$row getSiteCount] * $site_width}]
        set gap_left $row_left
        foreach edge [concat $edges [list [list $row_right $row_right]]] {
          lassign $edge left right
          if {$right <= $row_left} continue
          set gap_right [expr {min($left, $row_right)}]
          set first [expr {$row_left + (($gap_left - $row_left + $site_width - 1) / $site_width) * $site_width}]
          set last [expr {$row_left + (($gap_right - $width - $row_left) / $site_width) * $site_width}]
          if {$gap_right - $width >= $first && $last >= $first} {
            set place [expr {$row_left + (($x - $row_left) / $site_width) * $site_width}]
            set place [expr {min(max($place, $first), $last)}]
            set cost [expr {abs($place - $x) + abs($row_y - $y)}]
            if {$cost < $best_cost && abs($place - $x) <= 80000} {
              set best_cost $cost
              set best [list $place $row]
            }
          }
          set gap_left [expr {max($gap_left, $right)}]
          if {$gap_left >= $row_right} break
        }
      }
    }
    if {$best ne "" && $best_cost <= ($offset + 1) * $row_height} break
  }
  if {$best eq ""} {
    utl::error FLW 968 "No free span of $width near ($x, $y)."
  }
  return $best
}

# Places a new cell in the nearest free span, removing the fillers there. A free site is kept on each
# side: pins of a new cell that abutted another cell shorted with that cell's pin access on Metal2 in
# the first trials on run I's database, and the router could not clear them in four rounds.
set added {}
set displaced {}
set new_spans [dict create]
proc place_cell {name master_name x y} {
  global block row_bottom row_height taken new_spans fillers added displaced
  global site_width
  set master [master $master_name]
  set width [$master getWidth]
  lassign [free_site [expr {$width + 2 * $site_width}] $x $y] left row
  incr left $site_width
  set row_index [expr {([lindex [$row getOrigin] 1] - $row_bottom) / $row_height}]
  set right [expr {$left + $width}]
  set kept {}
  foreach filler [expr {[dict exists $fillers $row_index] ? [dict get $fillers $row_index] : {}}] {
    set box [$filler getBBox]
    if {[$box xMax] > $left && [$box xMin] < $right} {
      lappend displaced [list $row_index [$box xMin] [$box xMax] [$filler getOrient] [$box yMin] [$filler getName]]
      odb::dbInst_destroy $filler
    } else {
      lappend kept $filler
    }
  }
  dict set fillers $row_index $kept
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $left [lindex [$row getOrigin] 1]
  $inst setPlacementStatus PLACED
  dict lappend taken $row_index [list $left $right]
  dict lappend new_spans $row_index [list $left $right]
  lappend added $inst
  return $inst
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 969 "[$inst getName] has no pin $pin."
  }
  $iterm connect $net
}

# READ DECODE
# Select is high on edge 16 of a read of 0x08: edge_count is 15 and the header is 0x08. The edits
# happen inside the incremental global route, which routes every net whose pins they change.
global_route -start_incremental
set touched [dict create]
foreach {bit inst} [concat $edge_count $header] {
  dict set touched [[output_net $inst] getName] 1
}
proc bit_net {registers bit} {
  return [output_net [dict get $registers $bit]]
}
lassign [centre [concat [dict values $edge_count] [dict values $header] [dict values $shift_out]]] decode_x decode_y
set count_low [new_net revision_count_low]
set count_high [new_net revision_count_high]
set address_high [new_net revision_address_high]
set address_bit3 [new_net revision_address_bit3]
set inst [place_cell revision_count_low_and sg13g2_and4_1 $decode_x $decode_y]
foreach pin {A B C D} bit {0 1 2 3} {
  connect $inst $pin [bit_net $edge_count $bit]
}
connect $inst X $count_low
set inst [place_cell revision_count_high_nor sg13g2_nor4_1 $decode_x $decode_y]
connect $inst A [bit_net $edge_count 4]
connect $inst B [bit_net $edge_count 5]
connect $inst C [bit_net $header 0]
connect $inst D [bit_net $header 1]
connect $inst Y $count_high
set inst [place_cell revision_address_high_nor sg13g2_nor4_1 $decode_x $decode_y]
foreach pin {A B C D} bit {2 4 5 6} {
  connect $inst $pin [bit_net $header $bit]
}
connect $inst Y $address_high
set inst [place_cell revision_address_bit3_nor sg13g2_nor2b_1 $decode_x $decode_y]
connect $inst A [bit_net $header 7]
connect $inst B_N [bit_net $header 3]
connect $inst Y $address_bit3
foreach net [list $count_low $count_high $address_high $address_bit3] {
  dict set touched [$net getName] 1
}

# Two select gates, one for each byte, keep every load within the fanout limit of 8.
set select {}
foreach half {0 1} {
  set loads {}
  for {set bit [expr {8 * $half}]} {$bit < 8 * $half + 8} {incr bit} {
    lappend loads [dict get $shift_out $bit]
  }
  lassign [centre $loads] x y
  set net [new_net revision_select_$half]
  set inst [place_cell revision_select_${half}_and sg13g2_and4_2 $x $y]
  foreach pin {A B C D} input [list $count_low $count_high $address_high $address_bit3] {
    connect $inst $pin $input
  }
  connect $inst X $net
  lappend select $net
  dict set touched [$net getName] 1
}

# READ DATA
# Each shift_out bit loads REVISION through a mux in front of its D pin. The mux takes its constant
# from a tie cell, and the other tie cell beside it is left unconnected for a later metal-only change.
for {set bit 0} {$bit < 16} {incr bit} {
  set register [dict get $shift_out $bit]
  lassign [centre [list $register]] x y
  set d_pin [$register findITerm D]
  set old_data [$d_pin getNet]
  $d_pin disconnect
  set data [new_net revision_data_$bit]
  set value [new_net revision_value_$bit]
  set mux [place_cell revision_mux_$bit sg13g2_mux2_1 $x $y]
  connect $mux A0 $old_data
  connect $mux A1 $value
  connect $mux S [lindex $select [expr {$bit / 8}]]
  connect $mux X $data
  $d_pin connect $data
  lassign [centre [list $mux]] x y
  set high [place_cell revision_high_$bit sg13g2_tiehi $x $y]
  set low [place_cell revision_low_$bit sg13g2_tielo $x $y]
  if {($revision >> $bit) & 1} {
    connect $high L_HI $value
  } else {
    connect $low L_LO $value
  }
  foreach net [list $old_data $data $value] {
    dict set touched [$net getName] 1
  }
}

# DIODES
set index 0
foreach iterm $antenna_pins {
  set net [$iterm getNet]
  lassign [centre [list [$iterm getInst]]] x y
  set diode [place_cell revision_diode_$index sg13g2_antennanp $x $y]
  connect $diode A $net
  dict set touched [$net getName] 1
  incr index
}

# FILL
# The parts of displaced fillers that no new cell covers get fillers of their own again.
set refilled 0
foreach span $displaced {
  lassign $span row_index left right orient
  set x $left
  while {$x < $right} {
    set covered 0
    foreach edge [dict get $new_spans $row_index] {
      lassign $edge cell_left cell_right
      if {$x >= $cell_left && $x < $cell_right} {
        set covered 1
        set x $cell_right
        break
      }
    }
    if {$covered} continue
    set filler [odb::dbInst_create $block [master sg13g2_fill_1] revision_fill_$refilled]
    $filler setOrient $orient
    $filler setLocation $x [lindex $span 4]
    $filler setPlacementStatus PLACED
    dict lappend new_spans $row_index [list $x [expr {$x + $site_width}]]
    incr refilled
    incr x $site_width
  }
}
global_connect
utl::info FLW 970 "[llength $added] cells added, [llength $displaced] fillers displaced, $refilled fillers added."
check_placement -verbose

# ROUTING
# The first round routes the touched nets on the incremental global route's guides. Every other net
# keeps its wires and loses its guides, since the router takes up every net that has guides. A marker
# between a routed net and a fixed wire puts that wire's net into the next round. The global router
# routes again only nets whose pins moved, so a later round's nets get guides of their own: their
# pins' box and two global-routing cells round it, on Metal1 to Metal5.
proc clear_guides {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[llength [$net getGuides]]} {
      $net clearGuides
      incr cleared
    }
  }
  return $cleared
}

proc box_guides {net} {
  set tech [[ord::get_db] getTech]
  set step 7200
  set boxes [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
  set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set die [[ord::get_db_block] getDieArea]
  set rect [odb::Rect]
  $rect init [expr {max([$die xMin], ($left / $step - 2) * $step)}] [expr {max([$die yMin], ($bottom / $step - 2) * $step)}] \
    [expr {min([$die xMax], ($right / $step + 3) * $step)}] [expr {min([$die yMax], ($top / $step + 3) * $step)}]
  $net clearGuides
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $name]
    odb::dbGuide_create $net $layer $layer $rect 0
  }
}

proc route_round {names round} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  if {$round == 1} {
    global_route -end_incremental
  } else {
    foreach name $names {
      box_guides [$block findNet $name]
    }
  }
  set cleared [clear_guides]
  utl::info FLW 971 "Round $round: [llength $names] nets routed again, guides cleared on $cleared nets."

  # Read back from the database, the pin ends of a clock net with a non-default rule lose their taper,
  # and the router holds them to the rule's double spacing, which they never had. On run I's routed
  # database that gave 126 markers at gaps the kit's deck passes (runs/eco_rev1p1.rst). The rule of
  # every net that keeps its wires is lifted while the router works and set again after. The router
  # writes those nets back with the same shapes, without the rule on their paths.
  set routing [dict create]
  foreach name $names {
    dict set routing $name 1
  }
  set lifted {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [dict exists $routing [$net getName]]} continue
    lappend lifted $net $rule
    $net setNonDefaultRule NULL
  }
  set report_file $::env(REPORTS_DIR)/6_eco_drc_$round.rpt
  detailed_route -output_drc $report_file -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1
  foreach {net rule} $lifted {
    $net setNonDefaultRule $rule
  }
  utl::info FLW 977 "Round $round: the rule of [expr {[llength $lifted] / 2}] fixed nets was lifted while routing."
  foreach {net rule} $lifted {
    dict set ::lifted_nets [$net getName] 1
  }
  set text [read [set file [open $report_file r]]]
  close $file
  set markers [regexp -all -inline -line {^\s*srcs:.*$} $text]
  if {[llength $markers] != [llength [regexp -all -inline -line {^\s*violation type:} $text]]} {
    utl::error FLW 972 "Unread lines in $report_file: the markers and their sources differ in number."
  }
  return [lmap marker $markers {lmap {match name} [regexp -all -inline {net:(\S+)} $marker] {set name}}]
}

set routed $touched
set lifted_nets [dict create]
set names [dict keys $touched]
for {set round 1} {$round <= 4} {incr round} {
  set own 0
  set other 0
  set next [dict create]
  foreach marker [route_round $names $round] {
    set mine 0
    foreach name $marker {
      if {[dict exists $routed $name]} {
        set mine 1
      }
    }
    if {!$mine} {
      incr other
      continue
    }
    incr own
    foreach name $marker {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set next $name 1
      }
    }
  }
  utl::info FLW 973 "Round $round: $own router markers on the nets routed so far, $other on other nets."
  if {$own == 0} break
  dict for {name value} $next {
    dict set routed $name 1
  }
  set names [dict keys $next]
}
file copy -force $::env(REPORTS_DIR)/6_eco_drc_[expr {min($round, 4)}].rpt $::env(REPORTS_DIR)/6_eco_drc.rpt
if {$own > 0} {
  orfs_write_db $::env(RESULTS_DIR)/6_eco_failed.odb
  utl::error FLW 974 "The ECO's routing left $own markers on the nets that it routed."
}
set neighbours [expr {[dict size $routed] - [dict size $touched]}]
utl::info FLW 975 "[dict size $routed] nets routed again: [dict size $touched] touched by the change and $neighbours beside them;\
  [dict size $lifted_nets] nets with a lifted rule written back."
if {$neighbours > 20} {
  utl::error FLW 976 "$neighbours nets beside the change were routed again, more than 20."
}

foreach name [dict keys $routed] {
  check_antennas -net $name
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# RESULT
set file [open $::env(REPORTS_DIR)/6_eco_cells.txt w]
foreach inst $added {
  set box [$inst getBBox]
  puts $file [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $file
set file [open $::env(REPORTS_DIR)/6_eco_routed_nets.txt w]
puts $file [join [lsort [dict keys $routed]] \n]
close $file
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
