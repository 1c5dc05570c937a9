# Release 1.2 on release 1.1's final database, step 1 of 3: the netlist change. Each REVISION bit that
# differs between the start revision and the new one has its mux input moved from one tie cell of its
# pair to the other, and the old wire of that net is destroyed. No cell is added, removed, moved or
# resized. The patched database and its DEF go to step 2 (route.tcl), which routes the changed nets
# in a scratch session where every other net is held, and step 3 (splice.tcl) puts their wiring into
# the patched database.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] procs.tcl]
load_design 6_0_release.odb 6_0_release.sdc
set block [ord::get_db_block]
set start_revision $::env(ECO_START_REVISION)
set revision $::env(ECO_REVISION)

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 980 "No instance $name."
  }
  return $inst
}

# The net on a tie cell's output pin, or NULL.
proc tie_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 981 "[$inst getName] has no pin $pin."
  }
  return [$iterm getNet]
}

# THE REVISION AS BUILT
# Each mux's A1 net is revision_value_B, driven by exactly one of its two tie cells; the other tie
# cell drives nothing. The value read from the ties must be the start revision.
set built 0
set muxes [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {^revision_mux_\d+$}]]
if {$muxes != 16} {
  utl::error FLW 982 "$muxes REVISION muxes found, not 16."
}
for {set bit 0} {$bit < 16} {incr bit} {
  set mux [find_inst revision_mux_$bit]
  set value [[$mux findITerm A1] getNet]
  if {$value eq "NULL" || [$value getName] ne "revision_value_$bit"} {
    utl::error FLW 983 "revision_mux_$bit/A1 is not on net revision_value_$bit."
  }
  set high [tie_net [find_inst revision_high_$bit] L_HI]
  set low [tie_net [find_inst revision_low_$bit] L_LO]
  if {$high ne "NULL" && $low eq "NULL" && [$high getName] eq [$value getName]} {
    set built [expr {$built | (1 << $bit)}]
  } elseif {!($low ne "NULL" && $high eq "NULL" && [$low getName] eq [$value getName])} {
    utl::error FLW 984 "Bit $bit: revision_value_$bit is not driven by exactly one of its tie cells."
  }
}
utl::info FLW 985 [format "REVISION as built: 0x%04X; start revision 0x%04X, new revision 0x%04X." \
  $built $start_revision $revision]
if {$built != $start_revision} {
  utl::error FLW 986 [format "The database reads REVISION 0x%04X, not the start revision 0x%04X." $built $start_revision]
}

# THE CHANGE
set changed {}
set removed {}
set reconnected {}
for {set bit 0} {$bit < 16} {incr bit} {
  set old [expr {($start_revision >> $bit) & 1}]
  set new [expr {($revision >> $bit) & 1}]
  if {$old == $new} continue
  set value [$block findNet revision_value_$bit]
  if {$new} {
    set from [[find_inst revision_low_$bit] findITerm L_LO]
    set to [[find_inst revision_high_$bit] findITerm L_HI]
  } else {
    set from [[find_inst revision_high_$bit] findITerm L_HI]
    set to [[find_inst revision_low_$bit] findITerm L_LO]
  }
  $from disconnect
  $to connect $value
  set wire [$value getWire]
  if {$wire ne "NULL"} {
    lappend removed [$value getName] [wire_layers $wire]
    odb::dbWire_destroy $wire
  }
  $value clearGuides
  utl::info FLW 987 "Bit $bit: revision_value_$bit moves from [[$from getInst] getName] to [[$to getInst] getName]; its wire is destroyed."
  lappend changed [$value getName]
  lappend reconnected [find_inst revision_mux_$bit] [$from getInst] [$to getInst]
}
if {[llength $changed] == 0} {
  utl::error FLW 988 "The new revision equals the start revision: nothing to change."
}
set file [open $::env(RESULTS_DIR)/6_eco_nets.txt w]
puts $file [join $changed \n]
close $file
# The cells whose pins the change reconnects, for the picture of the change.
set file [open $::env(REPORTS_DIR)/6_eco_cells.txt w]
foreach inst $reconnected {
  set box [$inst getBBox]
  puts $file [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $file
# The layers of the wires removed, for the record of the masks that change.
set file [open $::env(REPORTS_DIR)/6_eco_layers_removed.txt w]
foreach {name layers} $removed {
  puts $file "$name $layers"
}
close $file
orfs_write_db $::env(RESULTS_DIR)/6_eco_patched.odb
write_def $::env(RESULTS_DIR)/6_eco_patched.def
