source [file dirname [info script]]/common.tcl

set netlist [readable [setting VIEWS_NETLIST]]
set supplies [expr {[setting VIEWS_SUPPLIES] == 1}]
set label [file tail $netlist]

# LIBRARIES
# Liberty has no supply pins, so the netlist with supplies is linked against the LEF masters alone,
# whose missing Liberty is then expected.
if {$supplies} {
  suppress_message ORD 2011
} else {
  read_corner typ_1p20V_25C
}

# DATABASE
# The netlist is linked against the final database's own masters, with the database's design taken out.
read_db [readable [setting VIEWS_DB]]
# The linked netlist escapes the '/' in flat names, and the database does not.
proc plain {name} {
  return [string map {\\ {}} $name]
}
proc connections {block supplies} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] && ![$master isBlock] && ![$master isPad]} continue
    if {[$master getType] in {CORE_SPACER PAD_SPACER}} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      if {!$supplies && [$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match _NC* [$net getName]] && [llength [$net getITerms]] == 1} {
        # write_verilog gives an open output a net of its own
        set net NULL
      }
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [plain [$net getName]]}]
    }
    dict set found [plain [$inst getName]] [list [$master getName] $pins]
  }
  return $found
}
proc ports {block supplies} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      # only present: the netlist declares them inout and signal, whatever the database says
      if {$supplies} {
        dict set found [$bterm getName] supply
      }
      continue
    }
    dict set found [$bterm getName] [$bterm getIoType]
  }
  return $found
}
set expected_ports [ports [ord::get_db_block] $supplies]
set expected [connections [ord::get_db_block] $supplies]
odb::dbChip_destroy [[ord::get_db] getChip]

# NETLIST
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set found_ports [ports $block $supplies]
set found [connections $block $supplies]

set port_errors 0
dict for {name direction} $expected_ports {
  if {![dict exists $found_ports $name]} {
    incr port_errors
  } elseif {$direction ne "supply" && [dict get $found_ports $name] ne $direction} {
    incr port_errors
  }
}
if {$port_errors || [dict size $found_ports] != [dict size $expected_ports]} {
  fail "$label: $port_errors of [dict size $expected_ports] ports missing or turned, [dict size $found_ports] in the netlist"
} else {
  pass "$label: [dict size $found_ports] ports, as in the database"
}

set missing 0
set differing 0
dict for {name cell} $expected {
  if {![dict exists $found $name]} {
    incr missing
  } elseif {[dict get $found $name] ne $cell} {
    incr differing
    lassign $cell master pins
    lassign [dict get $found $name] other_master other_pins
    foreach {pin net} $pins {other_pin other_net} $other_pins {
      if {$differing <= 3 && "$pin $net" ne "$other_pin $other_net"} {
        puts "  $name: $master $pin $net in the database, $other_master $other_pin $other_net in the netlist"
        break
      }
    }
  }
}
set extra [expr {[dict size $found] - [dict size $expected] + $missing}]
if {$missing || $differing || $extra} {
  fail "$label: $missing instances missing, $extra extra, $differing with other masters or connections"
} else {
  set kind [expr {$supplies ? "pin, supplies included," : "signal pin"}]
  pass "$label: [dict size $found] instances, every $kind on the database's net"
}

finish "netlist $label"
