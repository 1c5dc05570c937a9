# LAYER ADJUSTMENTS
# The adjustments are set again here, so a database from an older floorplan routes with today's values.
source $::env(FASTROUTE_TCL)

# MACRO ANTENNAS
# The SRAM abstracts carry no antenna values, so the router cannot see the gate area behind a macro
# input nor the long wire that a macro output drives. A diode goes beside each macro input pin and
# beside every gate input that a macro output drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set ::antenna_count 0

# A diode at a macro pin joins the group of the pin strip that holds the point, since the strips are
# exclusive regions.
proc strip_group {block x y} {
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return ""
}

proc add_diode {block diode net x y} {
  set inst [odb::dbInst_create $block $diode "macro_antenna_$::antenna_count"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set group [strip_group $block $x $y]
  if {$group ne ""} {
    $group addInst $inst
  }
  incr ::antenna_count
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    if {[$iterm isInputSignal]} {
      add_diode $block $diode $net [$box xMin] [expr {[$box yMin] - 4000}]
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && [[$sink getInst] getMaster] ne [$inst getMaster]} {
          set location [[$sink getInst] getLocation]
          add_diode $block $diode $net [lindex $location 0] [lindex $location 1]
        }
      }
    }
  }
}
utl::info FLW 930 "Placed $::antenna_count antenna diodes at macro pins."
global_connect
detailed_placement
check_placement -verbose

# SETUP MARGIN ON THE GLOBAL ROUTES
# Run E's second repair on the global routes ended at +0.001 ns; the incremental routes and
# legalisation after it left -0.04 ns, and sign-off read -0.056 ns on one endpoint after detailed
# routing (runs/run_e.rst). Run D, whose repair ended with room, met by 0.106 ns. Both repairs on the
# global routes (the stage's own and the one after the diodes) therefore aim at 0.1 ns of setup slack.
set ::env(SETUP_SLACK_MARGIN) 0.1
