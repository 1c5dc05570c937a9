# PAD ORDER
source $::env(KARIBA_FLOW)/pad_order.tcl

# IO ROWS
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
set ring_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $ring_offset

# PADS
# Pads stand at equal pitch along each side, centred on their slots between the corner cells.
set block [ord::get_db_block]
set die_side [ord::dbu_to_microns [[$block getDieArea] dx]]
set side_start [expr {$ring_offset + $::env(IO_LENGTH)}]
set side_length [expr {$die_side - 2 * $side_start}]
foreach row {IO_WEST IO_SOUTH IO_NORTH IO_EAST} {
  set count [llength $pad_order($row)]
  set pitch [expr {$side_length / $count}]
  set index 0
  foreach name $pad_order($row) {
    set inst [$block findInst u_pad_$name]
    if {$inst eq "NULL"} {
      utl::error FLW 910 "Pad u_pad_$name is not in the netlist."
    }
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set location [expr {round(($side_start + ($index + 0.5) * $pitch - $width / 2.0) * 1000) / 1000.0}]
    place_pad -row $row -location $location u_pad_$name
    incr index
  }
}
set pad_count 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    incr pad_count
  }
}
if {$pad_count != 80} {
  utl::error FLW 911 "The netlist holds $pad_count pads, not 80."
}

# PAD SUPPLIES
# The pads' supply pins join the chip's nets before the ring is abutted, so the abutted rails and
# their terminals belong to VDD, VSS, IOVDD and IOVSS.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# CORNERS AND FILL
place_corners sg13g2_Corner
set io_fill [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fill
}
global_connect
connect_by_abutment

# BOND PADS
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
remove_io_rows

# SIGNAL PORTS
# place_bondpad puts each port's pin on its bond pad, on TopMetal2. The specification keeps signals on
# Metal1 to Metal5, and the bond pad and the I/O cell are the kit's pad stack, so each signal port is
# taken at its I/O cell's pad pin on Metal5 instead (the cell's pin runs from Metal2 to TopMetal2 at its
# outer edge, under the bond pad's connection). No wire changes; supply ports stay on their pads.
set port_layer [[ord::get_db_tech] findLayer Metal5]
set moved_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pad_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set pad_pin $iterm
    }
  }
  if {$pad_pin eq ""} {
    utl::error FLW 935 "Port [$bterm getName] reaches no I/O cell's pad pin."
  }
  # the pad pin has one rectangle, the same on each layer from Metal2 to TopMetal2
  set has_layer 0
  foreach mpin [[$pad_pin getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[$geometry getTechLayer] eq $port_layer} {
        set has_layer 1
      }
    }
  }
  if {!$has_layer} {
    utl::error FLW 936 "The pad pin of [$bterm getName] has no Metal5 shape."
  }
  set rect [$pad_pin getBBox]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $port_layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  $bpin setPlacementStatus FIRM
  incr moved_ports
}
utl::info FLW 937 "$moved_ports signal ports taken at their I/O cells' pad pins on Metal5."
