# PAD ORDER
# West and east run from south to north, north and south from west to east.
set pad_order(IO_WEST) {
  vdd_w0 tuner0_data_0 tuner0_data_1 tuner0_data_2 tuner0_data_3 tuner0_data_4 tuner0_data_5
  tuner0_valid tuner0_frame vss_w0 iovdd_w iovss_w vdd_w1
  tuner1_data_0 tuner1_data_1 tuner1_data_2 tuner1_data_3 tuner1_data_4 tuner1_data_5
  tuner1_valid tuner1_frame vss_w1
}
set pad_order(IO_SOUTH) {
  vdd_s0 vss_s0 iovdd_s
  tuner2_data_0 tuner2_data_1 tuner2_data_2 tuner2_data_3 tuner2_data_4 tuner2_data_5
  tuner2_valid tuner2_frame vdd_s1
  tuner3_data_0 tuner3_data_1 tuner3_data_2 tuner3_data_3 tuner3_data_4 tuner3_data_5
  tuner3_valid tuner3_frame iovss_s vss_s1
}
set pad_order(IO_NORTH) {
  vdd_n0 scan_in_0 scan_in_1 scan_in_2 scan_in_3 clk_io spi_sck spi_cs_n spi_mosi spi_miso
  iovdd_n iovss_n clk_core rst_n test_mode scan_en bist_mode
  scan_out_0 scan_out_1 scan_out_2 scan_out_3 vss_n0
}
set pad_order(IO_EAST) {
  vdd_e0 dec_data_0 dec_data_1 dec_data_2 dec_data_3 dec_data_4 dec_data_5 dec_data_6
  dec_valid dec_frame iovdd_e irq iovss_e vss_e0
}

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
