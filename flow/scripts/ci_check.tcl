# PLACED DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set block [ord::get_db_block]
set failures 0

# UNMATCHED NAMES
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::ci_$command
  proc ::$command {args} [format {
    set found [::ci_%1$s {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched [list %1$s {*}$args]
    }
    return $found
  } $command]
}
set mode $::env(CHECK_MODE)
cd $::env(KARIBA_ROOT)
read_sdc flow/constraints/$mode.sdc
foreach item $unmatched {
  puts "FAIL: $mode.sdc: $item matches nothing"
  incr failures
}

# UNCONSTRAINED ENDPOINTS
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
# An endpoint reached only from asynchronous inputs that a set_max_delay bounds (scan_in while scan_en is
# low, bist_mode at its synchroniser) has its bound, though check_setup lists it.
set bounded_inputs [lmap port [get_ports -quiet {scan_in[*] rst_n bist_mode}] {get_full_name $port}]
set unconstrained 0
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach endpoint [lrange $error 1 end] {
    set starts [get_fanin -to [get_pins $endpoint] -flat -startpoints_only]
    set foreign [lmap start $starts {expr {[get_full_name $start] in $bounded_inputs ? [continue] : $start}}]
    if {[llength $foreign] || ![llength $starts]} {
      puts "  unconstrained endpoint $endpoint"
      incr unconstrained
    }
  }
}
if {$unconstrained} {
  puts "FAIL: $mode.sdc leaves $unconstrained endpoints unconstrained"
  incr failures
}
if {![check_setup -verbose -no_clock -loops -generated_clocks]} {
  puts "FAIL: $mode.sdc leaves registers unclocked, loops or generated clocks unresolved"
  incr failures
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    puts "FAIL: macro [$inst getName] is [$inst getPlacementStatus]"
    incr failures
  }
  if {[$inst getOrient] ni {R0 MY}} {
    puts "FAIL: macro [$inst getName] has orientation [$inst getOrient]"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL: macro [$inst getName] leaves the core"
    incr failures
  }
  if {$x % $grid || $y % $grid} {
    puts "FAIL: macro [$inst getName] is off the manufacturing grid"
    incr failures
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set b [$other getBBox]
    if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
      puts "FAIL: macros [$inst getName] and [$other getName] overlap"
      incr failures
    }
  }
}
if {[llength $macros] != 12} {
  puts "FAIL: [llength $macros] macros, not 12"
  incr failures
}

# SUPPLY PINS
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$open_supplies} {
  puts "FAIL: $open_supplies supply pins are not connected"
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL: $net: $message"
    incr failures
  }
}

if {$failures} {
  puts "CI CHECK FAILED: $failures in mode $mode"
  exit 1
}
puts "CI CHECK PASSED in mode $mode"
