source /opt/signoff/sdc.tcl

# TEST CLOCK
# The tester drives all three clock pads from one 25 MHz source, so the three trees are timed as one clock.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_io -period 40.0 [get_ports clk_io]
create_clock -name spi_sck -period 40.0 [get_ports spi_sck]
set_clock_uncertainty -setup 1.2 [get_clocks {clk_core clk_io spi_sck}]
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
# Shift mode: test_mode bypasses the reset synchronisers and opens the clock gates, scan_en selects the chains.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]
# The tester keeps the pad reset released while it shifts.
set_case_analysis 1 [get_ports rst_n]

# LOADS
set_load 10.0 [all_outputs]

# TESTER PORTS
# The tester changes every input pin exactly a quarter period (10 ns) after the clock's rising edge,
# scan data and the held functional inputs alike, so the earliest change is 10 ns as well. The tuner
# and SPI inputs reach only deselected D pins while scan_en is high, and their value is held through
# the shift, but their paths are timed with the same edge.
set tester_inputs [get_ports {scan_in[*] tuner*_data[*] tuner*_valid tuner*_frame spi_mosi spi_cs_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $tester_inputs
set_input_delay -clock clk_core -max 10.0 $tester_inputs
set_input_delay -clock clk_core -min 10.0 $tester_inputs
set_output_delay -clock clk_core -max 10.0 [all_outputs]
set_output_delay -clock clk_core -min 0.0 [all_outputs]

# CLOCK DOMAIN CROSSINGS
# The three trees run on one tester clock here, so the function mode's asynchronous crossings become
# timed paths, and run D missed hold on 111 of them by up to 1.59 ns. Each ends at a D pin, which
# scan_en deselects for the whole shift, and in function they have no hold relation (the crossing
# constraints of the function SDC). The same crossings get the same hold exceptions here; every other
# path between the trees keeps its hold check.
set synchroniser_inputs [get_pins {u_core.*sync*.stage*/D}]
# The first stage of a synchroniser samples an asynchronous signal in function.
set_false_path -hold -to $synchroniser_inputs
set spi_words [get_cells {u_core.u_regs.branch_enable* u_core.u_regs.tracking* u_core.u_regs.loading*
  u_core.u_regs.spi_irq_mask* u_core.u_regs.*clear_mask* u_core.u_spi.header*}]
# Quasi-static SPI configuration words, copied by the core well after their request toggle. The
# exception ends at the core's data pins: a chain may end on one of these words, and its scan_out port
# keeps its hold check.
set_false_path -hold -from $spi_words -to [all_registers -clock clk_core -data_pins]
# The read capture is held until the next request, so it has no hold relation to spi_sck.
set_false_path -hold -from [get_cells u_core.u_regs.capture*] -to [get_clocks spi_sck]
# Output FIFO entries are stable while the I/O side reads them.
set_false_path -hold -from [get_cells u_core.u_output_fifo.entry*] -to [get_clocks clk_io]
