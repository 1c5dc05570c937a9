source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 8.51 [get_ports clk_core]
create_clock -name clk_io -period 40.69 [get_ports clk_io]
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]
set_clock_uncertainty -setup 0.256 [get_clocks clk_core]
set_clock_uncertainty -setup 1.221 [get_clocks clk_io]
set_clock_uncertainty -setup 1.5 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_io spi_sck}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core clk_io spi_sck}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DESIGN RULES
set_max_fanout 8 [current_design]

# TEST PINS
foreach {pin value} $test_pins {
  # Test pins are static in a mode, and each mode file names the values it holds.
  set_case_analysis $value [get_ports $pin]
}

# LOADS
set_load 10.0 [get_ports {dec_data[*] dec_valid dec_frame spi_miso irq scan_out[*]}]

# TUNER PORTS
set tuner_inputs [get_ports {tuner*_data[*] tuner*_valid tuner*_frame}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $tuner_inputs
set_input_delay -clock clk_io -max 16.0 $tuner_inputs
set_input_delay -clock clk_io -min 2.0 $tuner_inputs

# DECODER PORT
set decoder_outputs [get_ports {dec_data[*] dec_valid dec_frame}]
set_output_delay -clock clk_io -max 20.0 $decoder_outputs
set_output_delay -clock clk_io -min 0.0 $decoder_outputs

# SPI PORT
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $spi_inputs
set_input_delay -clock spi_sck -max 20.0 $spi_inputs
set_input_delay -clock spi_sck -min 0.0 $spi_inputs
set_output_delay -clock spi_sck -max 22.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# STATIC AND ASYNCHRONOUS PINS
set static_inputs [get_ports {rst_n test_mode scan_en bist_mode scan_in[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $static_inputs

# The pad reset asserts asynchronously and is released through synchronisers. Its bound keeps the
# release within one core period of every reset pin it reaches.
set_max_delay 8.51 {*}$bound_options -from [get_ports rst_n]
# Released through synchronisers, so the pad reset has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_n]

# Scan inputs feed only scan data pins, which are read while scan_en is high, so in these modes they
# are static and need only a bound.
set_max_delay 20.0 {*}$bound_options -from [get_ports {scan_in[*]}]
if {[dict exists $test_pins scan_en]} {
  # Static in these modes, so without a hold relation to any clock.
  set_false_path -hold -from [get_ports {scan_in[*]}]
}

# The interrupt and the BIST status on scan_out are levels that the host reads long after they settle.
set_max_delay 20.0 {*}$bound_options -to [get_ports {irq scan_out[*]}]
# Levels read by polling, so they have no hold relation to the host.
set_false_path -hold -to [get_ports {irq scan_out[*]}]

# SYNCHRONISERS
# Gray pointers of the receive buffers and the output FIFO, request and acknowledge toggles, status
# event toggles and the BIST mode pin all enter a sync_2ff first stage.
set synchroniser_inputs [get_pins {u_core.*sync*.stage*/D}]
# A Gray pointer's bits reach the first stage within one core period of each other, so no two of
# them are sampled a full destination cycle apart.
set_max_delay 8.51 {*}$bound_options -to $synchroniser_inputs
# The first stage samples asynchronously, so there is no hold relation across the crossing.
set_false_path -hold -to $synchroniser_inputs

# SPI CONFIGURATION WORDS
set spi_words [get_cells {u_core.u_regs.branch_enable* u_core.u_regs.tracking* u_core.u_regs.loading*
  u_core.u_regs.spi_irq_mask* u_core.u_regs.*clear_mask* u_core.u_spi.header*}]
# A word is written before its request toggle, which the core sees two stages later, so the core
# copies it well after it settles. The bound keeps it inside one core period.
set_max_delay 8.51 {*}$bound_options -from $spi_words -to [get_clocks clk_core]
# Quasi-static words have no hold relation to the core clock.
set_false_path -hold -from $spi_words -to [get_clocks clk_core]

# READ CAPTURE
set capture [get_cells u_core.u_regs.capture*]
# The capture register is loaded before its acknowledge toggles back, and the SPI side loads it
# into the shift register at least seven SCK periods after the request.
set_max_delay 8.51 {*}$bound_options -from $capture -to [get_clocks spi_sck]
# The captured word is held until the next request, so it has no hold relation to spi_sck.
set_false_path -hold -from $capture -to [get_clocks spi_sck]

# OUTPUT FIFO ENTRIES
set fifo_entries [get_cells u_core.u_output_fifo.entry*]
# An entry is written one core cycle before its Gray pointer moves, and the I/O side reads it only
# after the pointer's two synchroniser stages.
set_max_delay 8.51 {*}$bound_options -from $fifo_entries -to [get_clocks clk_io]
# Entries are stable while the I/O side reads them, so there is no hold relation.
set_false_path -hold -from $fifo_entries -to [get_clocks clk_io]

# SOFT RESETS
set soft_resets [get_cells {u_core.u_regs.ctrl_core_reset* u_core.u_regs.ctrl_io_reset* u_core.u_mbist.busy* u_core.io_reset_hold*}]
set reset_pins [get_pins {u_core.u_reset_*.stage*/RESET_B}]
# The soft resets assert the reset synchronisers asynchronously and are released through their two
# stages. The bound keeps assertion within one core period.
set_max_delay 8.51 {*}$bound_options -from $soft_resets -to $reset_pins
# Removal is not checked, because a miss at the release edge can only delay the synchroniser output
# by one clock and cannot make it glitch (proved in tests/formal/reset_sync.sby).
set_false_path -hold -from $soft_resets -to $reset_pins

# SCAN PATHS
if {[dict exists $test_pins scan_en] && [dict get $test_pins scan_en] == 0} {
  set lockup_latches [get_cells scan_lockup_*]
  # Lockup latches pass scan data from one clock tree to the next and reach only scan data pins, which
  # are read while scan_en is high. With scan_en low they only need a bound. Shift mode times them.
  set_max_delay 8.51 {*}$bound_options -from $lockup_latches
  # Scan data is ignored while scan_en is low, so these paths have no hold relation in this mode.
  set_false_path -hold -from $lockup_latches
}

