kind = "block"
kit = "ihp-sg13g2"
cells = 62000                     # twice the planned 31,000 instances

[limits]
ir_drop_pct = 1.6                 # 24 mV at 1.25 x the power virus, so 1.6% of 1.20 V at its own power

[routing]
top_layer = "Metal5"              # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"

[decks]
density = true                    # filled die

# SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# FUNCTIONAL AND BIST CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name = "clk_io"
modes = ["func", "bist"]
period_ns = 40.69
uncertainty_ns = [0.05, 1.221]

[[timing.clock]]
name = "spi_sck"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# CLOCK PADS
[[timing.port]]
name = "clk_*"
modes = ["func", "bist"]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "spi_sck"
modes = ["func", "bist"]
driver = "sg13g2_buf_4"
against = "pin"

# TUNER PORTS
[[timing.port]]
name = "tuner*"
modes = ["func", "bist"]
input_ns = [2.0, 16.0]
driver = "sg13g2_buf_4"
against = "pin"

# DECODER PORT
[[timing.port]]
name = "dec_*"
modes = ["func", "bist"]
output_ns = [0.0, 20.0]
load_ff = 10000
against = "pin"

# SPI
[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 22.0]
load_ff = 10000
against = "pin"

# THROUGHPUT
[[goal]]
figure = "bench_symbol_io_cycles"
max = 6144                        # 1,536 carriers at four I/O cycles each, with no gap

# OUTLINE
# Set at RTL freeze: the frozen RTL's standard cells and the twelve macros at 52% utilisation
# give a 2,339.8 um core and a 3,045 um square die.
[[goal]]
figure = "die_area_um2"
max = 9272025                     # 3,045 um x 3,045 um
