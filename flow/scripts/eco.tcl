# ROUTED ECO
# Setup and hold repair on the routed database with the parasitics that eco_extract.tcl extracted in a
# session of its own. Only the nets of new, resized or moved cells lose their wires, and the router
# connects them again incrementally.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
# The routing layers and the global router's layer adjustments, as the route stage set them.
source $::env(FASTROUTE_TCL)
source $::env(KARIBA_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc slack_summary {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set tns [sta::total_negative_slack_cmd max]
  utl::info FLW 950 [format "%s: setup %.3f ns, TNS %.3f ns, hold %.3f ns" $label \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
  return [list [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
}

# FALLBACK
# The routed database, as eco_extract.tcl wrote it, is kept unless a repaired database is routed again.
set routed $::env(RESULTS_DIR)/5_route_pre_eco.odb
proc keep_routed {routed message} {
  file copy -force $routed $::env(RESULTS_DIR)/5_route.odb
  utl::info FLW 951 $message
  exit
}

# SRAM INPUT SLEW
# The kit gives each SRAM input its own slew limit (sram_input_limits.tsv, written with the flow's
# Liberty copies by scripts/flow_sram_lib.py). A pin whose slow slew on the extracted routes is over
# ECO_MACRO_SLEW of that limit is a miss: in run P one BIST enable net, 550 um of wire along three
# stacked macros from a buffer beside the nearest, reached 1.046 ns against the kit's 1 ns, and
# repair_design on the routed database left it alone, since it rates a net with its own wire
# estimate (runs/run_p.rst). Returns a dict from net name to its missing pins.
proc sram_input_limits {} {
  set limits [dict create]
  set file [open $::env(SRAM_INPUT_LIMITS) r]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} continue
    if {[llength [split $line "\t"]] != 3} {
      utl::error FLW 975 "Unread line in $::env(SRAM_INPUT_LIMITS): $line"
    }
    lassign [split $line "\t"] cell pin limit
    dict set limits $cell/$pin $limit
  }
  close $file
  if {[dict size $limits] == 0} {
    utl::error FLW 976 "No SRAM input limit in $::env(SRAM_INPUT_LIMITS)."
  }
  return $limits
}
proc sram_slew_misses {block label} {
  set limits [sram_input_limits]
  set misses [dict create]
  set pins 0
  set worst 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set mterm [[$iterm getMTerm] getName]
      regsub {\[[0-9]+\]$} $mterm {} base
      if {![dict exists $limits [$master getName]/$base]} {
        utl::error FLW 977 "No kit slew limit for [$master getName] pin $mterm."
      }
      set limit [dict get $limits [$master getName]/$base]
      set slew [get_property [sta::find_pin "[$inst getName]/$mterm"] slew_max]
      incr pins
      if {$slew / $limit > $worst} {
        set worst [expr {$slew / $limit}]
      }
      if {$slew > $::env(ECO_MACRO_SLEW) * $limit} {
        dict lappend misses [$net getName] $iterm
        utl::info FLW 978 [format "%s: %s/%s at %.3f ns against the kit's %s ns." $label \
          [$inst getName] $mterm $slew $limit]
      }
    }
  }
  if {$pins == 0} {
    utl::error FLW 979 "No SRAM input pin found."
  }
  utl::info FLW 980 [format "%s: %d SRAM input pins, worst at %.3f of its limit, %d nets over %s of it." \
    $label $pins $worst [dict size $misses] $::env(ECO_MACRO_SLEW)]
  return $misses
}

# A buffer beside the missing pin nearest the driver takes that pin and every load at least as far
# from the driver, less ECO_MACRO_REACH_UM; the driver keeps the nearer loads.
proc buffer_far_loads {block name iterms} {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    utl::warn FLW 981 "Net $name has no cell driver; no buffer is placed on it."
    return 0
  }
  lassign [$driver getAvgXY] found dx dy
  set near ""
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$near eq "" || $distance < $near} {
      set near $distance
      set location [list $x $y]
    }
  }
  set reach [expr {$::env(ECO_MACRO_REACH_UM) * [$block getDbUnitsPerMicron]}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $dx) + abs($y - $dy) >= $near - $reach} {
      lappend loads $iterm
    }
  }
  lassign $location x y
  eco_buffer $block $::env(ECO_MACRO_BUFFER) slew $net $loads $x $y
  return 1
}

# The buffer is made in the database: insert_buffer stopped the stage on run P's routed database
# (signal 11 in dbBlock::makeNewInstName). Timing and the incremental global route follow the
# database's changes.
proc eco_buffer {block master_name kind net loads x y} {
  set index 0
  while {[$block findInst eco_${kind}_buf_$index] ne "NULL" || [$block findNet eco_${kind}_net_$index] ne "NULL"} {
    incr index
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 983 "No master $master_name."
  }
  set input ""
  set output ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} {
      set input [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set output [$mterm getName]
    }
  }
  set buffer [odb::dbInst_create $block $master eco_${kind}_buf_$index]
  set far [odb::dbNet_create $block eco_${kind}_net_$index]
  $far setSigType SIGNAL
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $far
  }
  [$buffer findITerm $input] connect $net
  [$buffer findITerm $output] connect $far
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set um [$block getDbUnitsPerMicron]
  utl::info FLW 982 [format "Net %s: %s (%s) at %.1f, %.1f um drives %d of its loads on %s." [$net getName] \
    [$buffer getName] $master_name [expr {double($x) / $um}] [expr {double($y) / $um}] \
    [llength $loads] [$far getName]]
}

# A net that the route stage's diode rounds leave over the antenna ratio is cut half way between its
# driver and its farthest load by an ECO_ANTENNA_BUFFER, which takes every load beyond that point. In run
# AA the route stage put three diodes beside the one load of a 295 um net from a hold buffer, and the
# net stayed at 233 on Metal2 against 200: with the diodes Metal3's limit rose, Metal2's did not
# (runs/run_aa.rst).
proc split_antenna_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 988 "No net $name of the routed antenna report in the database."
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    utl::warn FLW 943 "Antenna net $name has no cell driver; it is not cut."
    return 0
  }
  lassign [$driver getAvgXY] found dx dy
  set reach 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance > $reach} {
      set reach $distance
      set far_x $x
      set far_y $y
    }
  }
  if {$reach == 0} {
    utl::warn FLW 943 "Antenna net $name has no load away from its driver; it is not cut."
    return 0
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {2 * (abs($x - $dx) + abs($y - $dy)) >= $reach} {
      lappend loads $iterm
    }
  }
  eco_buffer $block $::env(ECO_ANTENNA_BUFFER) antenna $net $loads \
    [expr {($dx + $far_x) / 2}] [expr {($dy + $far_y) / 2}]
  return 1
}

source $::env(KARIBA_FLOW)/eco_parasitics.tcl
eco_read_parasitics routed
lassign [slack_summary "routed"] setup hold
# The worst setup paths, before the ECO and after it, with slews, loads and fanout.
proc eco_timing_report {file} {
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 > $file
}
eco_timing_report $::env(REPORTS_DIR)/5_eco_timing_routed.rpt
set slew_misses [sram_slew_misses $block "routed"]
set routed_antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log]
proc unrouted_net_names {block} {
  set names {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 \
        && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}
proc unrouted_nets {block} {
  return [llength [unrouted_net_names $block]]
}
set routed_unrouted [unrouted_nets $block]
set ::routed_unrouted_names [dict create]
foreach name [unrouted_net_names $block] {
  dict set ::routed_unrouted_names $name 1
}
# ROUTE STAGE MARKERS
# A marker that the route stage's last pass leaves on a signal net is a miss as well. In run AD one net
# ran on Metal5 over the top edge of an SRAM macro and came down to Metal4 inside the macro's outline,
# and the route stage ended with six Metal4 shorts between it and the macro's VDD pins. The stage's three
# routing runs left two, four and six, each unchanged through its last passes (runs/run_ad.rst). The
# nets that such markers name lose their wires, and so do the nets within ECO_NEIGHBOUR_UM of the
# markers, by their cells or their guides, as around a changed cell below.
set route_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $route_report]} {
  utl::error FLW 904 "The route stage wrote no report $route_report."
}
set file [open $route_report r]
set text [read $file]
close $file
set count [llength [regexp -all -inline -line {^\s*violation type:} $text]]
set markers [regexp -all -inline -line {^\s*violation type:.*\n\s*srcs:.*\n\s*bbox = \(\S+, \S+\) - \(\S+, \S+\) on Layer \S+$} $text]
if {[llength $markers] != $count || [llength [regexp -all -inline -line {^\s*srcs:} $text]] != $count} {
  utl::error FLW 905 "Unread lines in $route_report: $count markers, [llength $markers] read with their type, sources and box."
}
set marker_nets [dict create]
set marker_boxes {}
set um [$block getDbUnitsPerMicron]
foreach marker $markers {
  regexp {bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)} $marker match x0 y0 x1 y1
  lappend marker_boxes [list [expr {round($x0 * $um)}] [expr {round($y0 * $um)}] [expr {round($x1 * $um)}] [expr {round($y1 * $um)}]]
  foreach {match name} [regexp -all -inline {net:(\S+)} $marker] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 906 "Marker net $name of $route_report is not in the database."
    }
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set marker_nets [$net getName] $net
    }
  }
}
utl::info FLW 907 "Route stage report: $count markers, on [dict size $marker_nets] signal nets: [lrange [dict keys $marker_nets] 0 19]."
if {$count > 0 && [dict size $marker_nets] == 0} {
  utl::warn FLW 908 "The route stage's $count markers name no signal net, so the ECO cannot route them again."
}

if {$setup >= 0.0 && $hold >= 0.0 && [dict size $slew_misses] == 0 && $routed_antennas == 0 && [dict size $marker_nets] == 0} {
  keep_routed $routed "No setup, hold, SRAM input slew, antenna or routing marker miss; the routed database is kept."
}
# With ECO_REPAIR = 0 the stage only reports.
if {$::env(ECO_REPAIR) != 1} {
  keep_routed $routed "ECO_REPAIR is off; the routed database is kept with the slack above."
}

# SNAPSHOT
# A cell's state holds the net on each of its pins, so that a pin swap or a new load also counts as a
# change: in run S the setup repair swapped the pins of three cells, whose wires were left on the old pins.
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
      set pins {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
      }
      dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
    }
  }
  return $state
}
remove_fillers
set before [cell_state $block]

# REPAIR
global_route -start_incremental
set buffers 0
dict for {name iterms} $slew_misses {
  incr buffers [buffer_far_loads $block $name $iterms]
}
set file [open $::env(REPORTS_DIR)/5_eco_antennas.log r]
set antenna_names [regexp -all -inline -line {^Net: (\S+)} [read $file]]
close $file
if {[llength $antenna_names] != 2 * $routed_antennas} {
  utl::error FLW 988 "$::env(REPORTS_DIR)/5_eco_antennas.log names [expr {[llength $antenna_names] / 2}] nets, check_antennas counted $routed_antennas."
}
foreach {match name} $antenna_names {
  incr buffers [split_antenna_net $block $name]
}
# Buffer removal is left out: on run C's routed database its slew estimate crashed the stage (signal 11
# in Resizer::stitchTrees under UnbufferMove) after 220 passes (runs/eco.rst).
# A second trial stopped after 300 passes on RSZ-0074 (no tree from the global routes for a net that
# the repair had buffered); what the repair had done by then stays, and the stage goes on to hold.
# Cells may grow: the legalisation below moves only them. New nets have no extracted parasitics during the
# repair, so it aims 0.05 ns above zero. In run S the repair held to the cells' footprints found only pin
# swaps, and the setup miss of -0.060 ns stayed. Pins are not swapped: the extracted parasitics of a net
# end at the pins that its wires reach, so the repair rates a swap on wires that the swap removes. In the
# trial on run T's routed database six pin swaps came to +0.050 ns in the repair's estimate and to
# -0.106 ns (TNS -0.293 ns) once routed and extracted (runs/run_t.rst).
if {[catch {repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose} message]} {
  utl::warn FLW 957 "Setup repair stopped ($message); its changes so far are kept."
}
repair_timing -hold -hold_margin 0.02 -match_cell_footprint -verbose

# LEGALISATION
# Cells that the repair left as they were are locked, so only new and resized cells move. In run Q the
# legaliser moved a neighbour of the slew buffer, and the net of that cell, routed again, broke the
# antenna ratio (runs/run_q.rst).
set locked {}
dict for {name state} [cell_state $block] {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} continue
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set placed [catch {detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)} message]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$placed != 0} {
  utl::warn FLW 984 "Legalisation of the repaired cells failed ($message)."
  keep_routed $routed "5_route.odb is the routed database before the ECO."
}

# TOUCHED NETS
set after [cell_state $block]
set touched [dict create]
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $marker_nets {
  dict set touched $name $net
}
set wires 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
utl::info FLW 952 "[dict size $touched] nets touched by the repair or named by the route stage's markers, $wires wires removed: [lrange [dict keys $touched] 0 19]."

# NEIGHBOUR NETS
# Held as fixed wires, the neighbours of a new cell can box in its nets: in run O the three hold buffers
# under the monitor keep-out left 11 Metal2 shorts with fixed wires, and the stage kept the routed
# database with its hold miss (runs/run_o.rst). The signal nets of every cell within ECO_NEIGHBOUR_UM of
# a new or moved cell therefore lose their wires as well and keep the route stage's guides, so the router
# can move them. Clock nets keep their wires. A cell that keeps its place (a pin swap, or a new size that
# the legaliser left where it was) frees no neighbour: in run T the repair's six pin swaps freed 962
# neighbour nets, and in the trials on run T's routed database five resized cells freed 604; long nets
# among them, routed again whole, came out over the antenna ratio (four and three nets; runs/run_t.rst).
# A fixed wire that then meets a changed pin is freed by the clean-up rounds below.
set neighbour_um $::env(ECO_NEIGHBOUR_UM)
set neighbour_dbu [expr {round($neighbour_um * [$block getDbUnitsPerMicron])}]
set changed_boxes {}
dict for {name state} $after {
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 3] eq [lrange $state 1 3]} continue
  set box [[$block findInst $name] getBBox]
  lappend changed_boxes [list [expr {[$box xMin] - $neighbour_dbu}] [expr {[$box yMin] - $neighbour_dbu}] \
    [expr {[$box xMax] + $neighbour_dbu}] [expr {[$box yMax] + $neighbour_dbu}]]
}
if {[dict size $marker_nets]} {
  foreach box $marker_boxes {
    lassign $box x0 y0 x1 y1
    lappend changed_boxes [list [expr {$x0 - $neighbour_dbu}] [expr {$y0 - $neighbour_dbu}] \
      [expr {$x1 + $neighbour_dbu}] [expr {$y1 + $neighbour_dbu}]]
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} continue
  set box [$inst getBBox]
  set near 0
  foreach area $changed_boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      set near 1
      break
    }
  }
  if {!$near} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    if {[dict exists $touched [$net getName]]} continue
    if {![llength [$net getGuides]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set touched [$net getName] $net
    incr neighbours
  }
}
# Nets that only pass through the area hold it as well: in run O's second trial four Metal2 shorts with two
# such nets were left. Their global-route guides show where they run.
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  if {[dict exists $touched [$net getName]]} continue
  set passes 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    foreach area $changed_boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        set passes 1
        break
      }
    }
    if {$passes} break
  }
  if {!$passes} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set touched [$net getName] $net
  incr neighbours
}
utl::info FLW 956 "$neighbours neighbour nets within $neighbour_um um of the changed cells or the route stage's markers, by their cells or their guides, lose their wires and keep their guides."
if {[dict size $touched] == 0} {
  global_route -end_incremental
  keep_routed $routed "The repair changed no cell; the routed database is kept."
}

# WIRES THAT THE ROUTER CANNOT READ BACK
# Once every net had guides, the router stopped on reading some routed wires again (DRT-1010, a
# segment ending in an extended point joined with its neighbour; a fault of the router), and the stage
# removed the wires of every net with such a point (3,708 on run E). With the guides of untouched nets
# cleared (below), the router reads their wires as fixed and did not stop in the trial on run E's
# routed database, so only the touched nets lose their wires (runs/eco.rst).
global_route -end_incremental

# GUIDES
# The route stage leaves global-route guides on every net (run E's routed database: 107,824 nets, each
# with guides and wires), and the detailed router routes every net that has guides, so the run C
# trial took up all of them again (runs/eco.rst). Only the nets that lost their wires keep guides.
# The cleared guides are kept in the session (flow/scripts/eco_guides.tcl).
source $::env(KARIBA_FLOW)/eco_guides.tcl
set cleared [eco_clear_routed_guides $block]
set kept 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    incr kept
  }
}
utl::info FLW 959 "Guides kept on $kept unrouted nets and cleared on $cleared routed ones."

# ROUTING
# A failed pass keeps the routed database, and the stage says so.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) \
  -verbose 1]
# ROUTER MARKERS
# Read again, the routed database shows the router about a hundred markers among wires that it routed
# clean in the route stage: on run E's database, with one two-pin net routed again and every other
# net fixed, it counted 104 after its first pass (65 Metal1 and 34 Metal2 spacing, 3 shorts), and the
# ECO trials stayed at 98 to 100 of the same kinds (runs/eco.rst). The markers are therefore sorted:
# one that names a net the stage routed is its own; the others are counted, listed in the report, and
# left to sign-off's DRC on the GDS. Returns the own and other markers' counts and the signal nets that
# own markers name, the fixed ones among them too.
#
# Within one session the router carries the markers of its earlier passes into each later pass and its
# report: in run W's routed ECO it counted 100 violations after the repair's pass, 202 after the antenna
# pass and 302 after the next, and the report of trial 5 on run T's routed database held each marker
# among fixed wires five times after five passes and a short of the first antenna pass once
# (runs/run_w.rst). Removing the router's marker categories from the database before a pass changed
# nothing. A pass's own markers are therefore the occurrences in its report beyond those in the report
# before it; every marker of that report must be there again, or the stage cannot tell the passes apart
# and keeps the routed database.
set ::eco_previous_markers [dict create]
proc sort_markers {block touched routed} {
  set report [open $::env(REPORTS_DIR)/5_eco_drc.rpt r]
  set text [read $report]
  close $report
  set own 0
  set fixed 0
  set nets [dict create]
  set boxes {}
  set um [$block getDbUnitsPerMicron]
  set count [llength [regexp -all -inline -line {^\s*violation type:} $text]]
  set markers [regexp -all -inline -line {^\s*violation type:.*\n\s*srcs:.*\n\s*bbox = \(\S+, \S+\) - \(\S+, \S+\) on Layer \S+$} $text]
  if {[llength $markers] != $count || [llength [regexp -all -inline -line {^\s*srcs:} $text]] != $count} {
    utl::error FLW 949 "Unread lines in $::env(REPORTS_DIR)/5_eco_drc.rpt: $count markers, [llength $markers] read with their type, sources and box."
  }
  set current [dict create]
  foreach marker $markers {
    dict incr current $marker
  }
  set carried 0
  dict for {marker times} $::eco_previous_markers {
    if {![dict exists $current $marker] || [dict get $current $marker] < $times} {
      utl::warn FLW 946 "A marker of the previous routing pass is not in this pass's report: [string map {\n { } \t {}} $marker]."
      keep_routed $routed "5_route.odb is the routed database before the ECO."
    }
    incr carried $times
  }
  set this_pass {}
  dict for {marker times} $current {
    set earlier [expr {[dict exists $::eco_previous_markers $marker] ? [dict get $::eco_previous_markers $marker] : 0}]
    for {set i $earlier} {$i < $times} {incr i} {
      lappend this_pass $marker
    }
  }
  set ::eco_previous_markers $current
  utl::info FLW 945 "Router report: $count markers, $carried carried from earlier passes, [llength $this_pass] from this pass."
  foreach marker $this_pass {
    set mine 0
    set names {}
    # The report may escape a bus bit's brackets where the database name has none.
    foreach {match name} [regexp -all -inline {net:(\S+)} $marker] {
      if {[$block findNet $name] eq "NULL"} {
        set name [string map {\\ {}} $name]
      }
      lappend names $name
      if {[dict exists $touched $name]} {
        set mine 1
      }
    }
    if {!$mine} {
      incr fixed
      continue
    }
    incr own
    regexp {bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)} $marker match x0 y0 x1 y1
    lappend boxes [list [expr {round($x0 * $um)}] [expr {round($y0 * $um)}] [expr {round($x1 * $um)}] [expr {round($y1 * $um)}]]
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 993 "Marker net $name of $::env(REPORTS_DIR)/5_eco_drc.rpt is not in the database."
      }
      if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
      dict set nets $name $net
    }
  }
  return [list $own $fixed $nets $boxes]
}

# A pass that leaves markers on the nets it routed is not the end: the nets that those markers name,
# fixed wires among them, lose their wires and are routed again along their global routes (a fixed net
# gets back the guides that the stage cleared), in up to ECO_CLEAN_ROUNDS rounds. From the second round
# on, every signal net whose kept global route passes within ECO_NEIGHBOUR_UM of such a marker is freed as
# well. In run T the antenna round's reroute left one Metal2 short between a net with a new diode and a
# fixed neighbour's wire, and the stage kept the routed database with its setup miss; in the trial of
# this step on run T's routed database, freeing only the two nets left the same short (runs/run_t.rst).
# Returns the touched nets, the freed ones added, and the count of markers among wires that the stage
# did not route.
#
# A marker that stays on a net with a new diode after the first round moves that diode: in the trials on
# run T's routed database the via onto an ECO diode's pin shorted a neighbour's Metal2 wire in every round,
# with the two nets and then every net within 10 um freed. From the second round on, each new diode
# within 1 um of such a marker is asked to a place ECO_DIODE_SHIFT_UM to the side (right, then left),
# legalised with every other cell locked, and its net gets a new global route.
#
# A net that had wires on the routed database and has none after a pass is freed in the same way. In the
# trial on run AA's routed database, after the antenna round, the four nets of an o21ai_1 beside two new
# diodes had neither wires nor guides, so the router left them open and the stage kept the routed
# database (runs/run_aa.rst).
#
# Each pass starts with the router's report deleted, and a pass that writes no report stops the stage.
proc eco_route {block touched route_args routed label {diodes {}}} {
  set report $::env(REPORTS_DIR)/5_eco_drc.rpt
  for {set round 0} {1} {incr round} {
    file delete -force $report
    if {[catch {detailed_route {*}$route_args} message]} {
      utl::warn FLW 953 "$label: ECO routing failed ($message)."
      keep_routed $routed "5_route.odb is the routed database before the ECO."
    }
    if {![file exists $report]} {
      utl::error FLW 947 "$label: the router wrote no report $report."
    }
    lassign [sort_markers $block $touched $routed] own fixed nets boxes
    set lost {}
    foreach name [unrouted_net_names $block] {
      if {![dict exists $::routed_unrouted_names $name]} {
        lappend lost $name
        dict set nets $name [$block findNet $name]
      }
    }
    if {$own == 0 && ![llength $lost]} {
      utl::info FLW 948 "$label: no marker on the [dict size $touched] nets the stage routed; $fixed markers among wires it did not route."
      return [list $touched $fixed]
    }
    if {[llength $lost]} {
      utl::info FLW 995 "$label: [llength $lost] signal nets without wires after the pass: [lrange $lost 0 19]."
    }
    if {$round >= $::env(ECO_CLEAN_ROUNDS)} {
      utl::warn FLW 958 "$label: ECO routing left $own markers on the nets it routed and [llength $lost] nets without wires after $round rounds of freeing their nets ($fixed more markers among fixed wires)."
      keep_routed $routed "5_route.odb is the routed database before the ECO."
    }
    if {$round > 0} {
      set reach [expr {round($::env(ECO_NEIGHBOUR_UM) * [$block getDbUnitsPerMicron])}]
      set near [eco_nets_near $boxes $reach]
      foreach name $near {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
          dict set nets $name $net
        }
      }
    }
    utl::info FLW 994 "$label: $own markers on the nets the stage routed; round [expr {$round + 1}] frees [dict size $nets] nets: [lrange [dict keys $nets] 0 19]."
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set touched $name $net
    }
    if {$round > 0 && [llength $diodes]} {
      eco_move_diodes $block $diodes $boxes $round $label $routed
    }
    # Every other net routed in the pass keeps its wires and loses its guides.
    eco_clear_routed_guides $block
    dict for {name net} $nets {
      if {[eco_restore_guides $net] == 0} {
        utl::warn FLW 996 "$label: freed net $name has no global route."
        keep_routed $routed "5_route.odb is the routed database before the ECO."
      }
    }
  }
}
lassign [eco_route $block $touched $route_args $routed "Repair"] touched fixed

proc eco_move_diodes {block diodes boxes round label routed} {
  set um [$block getDbUnitsPerMicron]
  set reach $um
  # From where the last round left it: +1, then -2, +3 times the shift, so the diode is asked 1 shift to the
  # right of its first place, then 1 to the left, then 2 to the right.
  set shift [expr {round($::env(ECO_DIODE_SHIFT_UM) * $um * $round) * ($round % 2 ? 1 : -1)}]
  set moved {}
  foreach diode $diodes {
    set box [$diode getBBox]
    foreach marker $boxes {
      lassign $marker x0 y0 x1 y1
      if {[$box xMax] >= $x0 - $reach && [$box xMin] <= $x1 + $reach && [$box yMax] >= $y0 - $reach && [$box yMin] <= $y1 + $reach} {
        lappend moved $diode
        break
      }
    }
  }
  if {![llength $moved]} return
  global_route -start_incremental
  set start [dict create]
  foreach diode $moved {
    dict set start $diode [$diode getLocation]
    lassign [$diode getLocation] x y
    $diode setLocation [expr {$x + $shift}] $y
    $diode setPlacementStatus PLACED
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set placed [catch {detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$placed != 0} {
    utl::warn FLW 987 "$label: the moved diodes could not be placed ($message)."
    keep_routed $routed "5_route.odb is the routed database before the ECO."
  }
  # A diode that the legaliser put back where it stood is asked to the other side.
  set back {}
  foreach diode $moved {
    if {[$diode getLocation] eq [dict get $start $diode]} {
      lassign [dict get $start $diode] x y
      $diode setLocation [expr {$x - $shift}] $y
      lappend back $diode
    }
  }
  if {[llength $back]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $back $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set placed [catch {detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)} message]
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    if {$placed != 0} {
      utl::warn FLW 987 "$label: the moved diodes could not be placed ($message)."
      keep_routed $routed "5_route.odb is the routed database before the ECO."
    }
  }
  global_route -end_incremental
  set where {}
  foreach diode $moved {
    lassign [$diode getLocation] x y
    lappend where [format "%s at %.2f, %.2f um" [$diode getName] [expr {double($x) / $um}] [expr {double($y) / $um}]]
  }
  utl::info FLW 999 "$label: [llength $moved] diodes asked [expr {double($shift) / $um}] um to the side: [join $where {; }]."
}

# ANTENNAS
# A net that the stage routed again can break the antenna ratio: in run S a neighbour net, u_cov's
# read_data[19], came out at 595 against 200 on Metal3 (runs/run_s.rst). Each such net gets a diode beside
# every cell input on it, placed with every other cell locked, and only those nets are routed again, in
# up to three rounds. repair_antennas is not used here: it moves other cells, and in run R its rounds
# left 22 nets open (runs/run_r.rst).
set diode_master [[ord::get_db] findMaster $::env(ECO_DIODE)]
if {$diode_master eq "NULL"} {
  utl::error FLW 985 "No master $::env(ECO_DIODE)."
}
set diodes 0
for {set round 1} {$round <= 3} {incr round} {
  set report $::env(REPORTS_DIR)/5_eco_antennas_$round.log
  set count [check_antennas -report_file $report]
  utl::info FLW 986 "ECO antenna round $round: $count nets over the ratio."
  if {$count == 0} break
  set file [open $report r]
  set text [read $file]
  close $file
  set broken {}
  foreach {match name} [regexp -all -inline -line {^Net: (\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::warn FLW 991 "ECO antenna round $round: no net $name of $report in the database."
      keep_routed $routed "5_route.odb is the routed database before the ECO."
    }
    lappend broken $net
    dict set touched [$net getName] $net
  }
  if {[llength $broken] != $count} {
    utl::warn FLW 992 "ECO antenna round $round: $report names [llength $broken] nets, check_antennas counted $count."
    keep_routed $routed "5_route.odb is the routed database before the ECO."
  }

  global_route -start_incremental
  set new_diodes {}
  foreach net $broken {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isCore]} continue
      lassign [$iterm getAvgXY] found x y
      set diode [odb::dbInst_create $block $diode_master eco_diode_$diodes]
      [$diode findITerm A] connect $net
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      lappend new_diodes $diode
      incr diodes
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_diodes $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set placed [catch {detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$placed != 0} {
    utl::warn FLW 987 "ECO antenna round $round: the diodes could not be placed ($message)."
    keep_routed $routed "5_route.odb is the routed database before the ECO."
  }
  global_route -end_incremental

  # Only the nets that lost their wires keep guides, as above.
  eco_clear_routed_guides $block
  lassign [eco_route $block $touched $route_args $routed "Antenna round $round" $new_diodes] touched fixed
}
set unrouted [unrouted_nets $block]
set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log]
utl::info FLW 990 "$diodes ECO diodes; after the ECO $violations nets over the antenna ratio and $unrouted signal nets without wires, against $routed_antennas and $routed_unrouted on the routed database."
if {$violations > $routed_antennas || $unrouted > $routed_unrouted} {
  # The rejected result is written beside the results for study: in the trial of commit 8e1e081 on run T's
  # routed database the ECO left 29 signal nets without wires after its clean-up round (runs/run_w.rst).
  utl::info FLW 944 "Signal nets without wires: [lrange [unrouted_net_names $block] 0 49]."
  write_db $::env(RESULTS_DIR)/5_route_eco_rejected.odb
  keep_routed $routed "The ECO leaves nets over the antenna ratio or without wires; 5_route.odb is the routed database before the ECO."
}
source $::env(KARIBA_FLOW)/tap_band.tcl
remove_placement_blockages $block
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
close_tap_band_holes $block [lindex $::env(FILL_CELLS) 0]
check_tap_band $block "the ECO's filler placement"

# RESULT
# Written before the extraction that gives the final figures, which would drop the new patches.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
eco_corner_parasitics final 1
lassign [slack_summary "after the ECO"] eco_setup eco_hold
eco_timing_report $::env(REPORTS_DIR)/5_eco_timing.rpt
set eco_misses [sram_slew_misses $block "after the ECO"]
# A result worse than the routed database, in setup, hold or SRAM input slew, is not kept.
if {($eco_setup < 0.0 && $eco_setup < $setup) || ($eco_hold < 0.0 && $eco_hold < $hold) || \
    [dict size $eco_misses] > [dict size $slew_misses]} {
  keep_routed $routed "The ECO's result is worse than the routed database; 5_route.odb is the routed database before the ECO."
}
