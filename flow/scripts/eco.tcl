# ROUTED ECO
# Setup and hold repair on the routed database with extracted parasitics. Only the nets of new,
# resized or moved cells lose their wires, and the router connects them again incrementally.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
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
# extract_parasitics drops the router's patches from the database in memory (signoff found 19,256
# Min_Area markers on Metal2 to Metal4 of a database written after it), so the routed database, with
# the route stage's filler cells joined to the supply nets, is written first and kept unless a
# repaired database is routed again.
global_connect
set routed $::env(RESULTS_DIR)/5_route_pre_eco.odb
orfs_write_db $routed
proc keep_routed {routed message} {
  file copy -force $routed $::env(RESULTS_DIR)/5_route.odb
  utl::info FLW 951 $message
  exit
}

# PARASITICS
# Extracted parasitics stay on one corner when two are loaded: on run C's routed database the stage
# read setup +1.71 ns after extract_parasitics, where the same extraction written out and read back
# for each corner gives -1.31 ns (runs/eco.rst). The extraction is therefore written and read back
# per corner, with the slow copy's capacitance unit at 1.12 pF and the fast one's at 0.88 pF, the
# corner factors that sign-off applies to the same rules' nominal capacitance.
proc read_corner_parasitics {tag} {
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
    read_spef -corner $corner $base.$corner.spef
  }
}
read_corner_parasitics routed
lassign [slack_summary "routed"] setup hold
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
if {$setup >= 0.0 && $hold >= 0.0} {
  keep_routed $routed "No setup or hold miss; the routed database is kept."
}
# The repair and its routing pass are off unless ECO_REPAIR is 1. On run C's routed database the
# router, given the repaired nets, took up every net again and counted over a million violations in
# its first pass (runs/eco.rst), so the stage reports the routed slack and keeps the routed database.
if {$::env(ECO_REPAIR) != 1} {
  keep_routed $routed "ECO_REPAIR is off; the routed database is kept with the slack above."
}

# SNAPSHOT
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
      dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $state
}
remove_fillers
set before [cell_state $block]

# REPAIR
global_route -start_incremental
# Buffer removal is left out: on run C's routed database its slew estimate crashed the stage (signal 11
# in Resizer::stitchTrees under UnbufferMove) after 220 passes (runs/eco.rst).
# A second trial stopped after 300 passes on RSZ-0074 (no tree from the global routes for a net that
# the repair had buffered); what the repair had done by then stays, and the stage goes on to hold.
if {[catch {repair_timing -setup -repair_tns 100 -skip_buffer_removal -match_cell_footprint -verbose} message]} {
  utl::warn FLW 957 "Setup repair stopped ($message); its changes so far are kept."
}
repair_timing -hold -hold_margin 0.02 -match_cell_footprint -verbose
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)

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
set wires 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
utl::info FLW 952 "[dict size $touched] nets touched by the repair, $wires wires removed."
if {[dict size $touched] == 0} {
  global_route -end_incremental
  keep_routed $routed "The repair changed no cell; the routed database is kept."
}

# WIRES THAT THE ROUTER CANNOT READ BACK
# The router stops on reading a routed database again (DRT-1010, a non-orthogonal Metal2 segment): it
# joins a segment that ends in an extended point with a neighbouring one. On run C's routed database
# all 94 nets that it named had such a point, and 3,505 nets had one in all; no narrower rule held all
# 94 (runs/eco.rst). Those wires go, and their nets are routed again with the touched ones.
proc extended_nets {block} {
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        lappend found $net
        break
      }
    }
  }
  return $found
}
set extended [extended_nets $block]
foreach net $extended {
  odb::dbWire_destroy [$net getWire]
}
utl::info FLW 956 "[llength $extended] further nets with extended points lose their wires."
global_route -end_incremental

# ROUTING
# A failed pass keeps the routed database, and the stage says so.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  utl::warn FLW 953 "ECO routing failed ($message)."
  keep_routed $routed "5_route.odb is the routed database before the ECO."
}
set report [open $::env(REPORTS_DIR)/5_eco_drc.rpt r]
set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $report]]]
close $report
if {$violations > 0} {
  utl::warn FLW 958 "ECO routing left $violations violations."
  keep_routed $routed "5_route.odb is the routed database before the ECO."
}

# ANTENNAS
# Not repaired here. repair_antennas with diodes stopped the stage on the fourth placement (DPL-0036,
# no site for ANTENNA_302), and with jumpers its detailed route pass stopped on DRT-1010 as above.
# What the route stage left is reported and listed as open.
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
# Written before the extraction that gives the final figures, which would drop the new patches.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
read_corner_parasitics final
slack_summary "after the ECO"
