include = "signoff/kariba_bf.limits.toml"
patience = 4

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# TEST, RESET AND STATUS PINS
[[timing.port]]
name = "rst_n"
modes = ["func", "bist"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
modes = ["func", "bist"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
modes = ["func", "bist"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "bist_mode"
modes = ["func", "bist"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "irq"
modes = ["func", "bist"]
load_ff = 10000

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
load_ff = 10000

# TESTER PINS IN SHIFT MODE
# The tester changes every input 10 ns after the rising clock edge (specification, section Test).
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [10.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10000

# PAD PINS
[[timing.macro_pin]]
name = ["u_pad_dec_data_*/pad", "u_pad_dec_valid/pad", "u_pad_dec_frame/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_scan_out_*/pad"]
reason = "The output pads drive the 10 pF board load, which is above their Liberty limit of 2.6 pF but inside their tables, which reach 30 pF."


# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_buffer*.write_gray", "u_core.u_rx_buffer*.read_gray", "u_core.u_output_fifo.write_gray", "u_core.u_output_fifo.read_gray"]
reason = "Gray pointers of the four receive buffers and the output FIFO, each through a sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.config_toggle", "u_core.u_regs.clear_toggle", "u_core.u_regs.bist_toggle", "u_core.u_regs.read_toggle", "u_core.u_regs.request_seen[3]", "u_core.u_status.io_toggle"]
reason = "Request and acknowledge toggles between the SPI and core domains, and the I/O domain's status event toggles"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.busy"]
reason = "BIST busy level, read by the SPI domain through a sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["bist_mode"]
reason = "The BIST mode pin starts a run at any time in function, through a sync_2ff in the BIST controller"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.branch_enable", "u_core.u_regs.tracking", "u_core.u_regs.loading", "u_core.u_regs.spi_irq_mask", "u_core.u_regs.status_clear_mask"]
reason = "Quasi-static SPI configuration words, copied into the core when the synchronised request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.header"]
reason = "The SPI address is held from edge 8 of the frame, and the core captures the addressed register on the synchronised read request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.capture"]
reason = "The core's capture register, loaded before the acknowledge toggles and read by the SPI side only after the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_output_fifo.entry"]
reason = "Output FIFO entries, written a cycle before the Gray write pointer moves and read by the I/O side behind the synchronised pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.ctrl_io_reset"]
to = ["u_core.u_io_reset_sync.*"]
reason = "The I/O reset request, brought into clk_core so that the sequencer stops before the buffers are emptied"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_regs.ctrl_core_reset", "u_core.u_regs.ctrl_io_reset", "u_core.u_mbist.busy", "u_core.io_reset_hold"]
to = ["u_core.u_reset_*"]
modes = ["func", "bist"]
reason = "The pad reset and the soft resets assert the core and I/O domains asynchronously and are released through reset_sync. An I/O reset empties the buffers only once the sequencer has stopped (io_reset_hold)."

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*", "u_core.u_regs.ctrl_core_reset", "u_core.u_regs.ctrl_io_reset", "u_core.u_regs.branch_enable",
  "u_core.u_regs.tracking", "u_core.u_regs.loading", "u_core.u_regs.spi_irq_mask", "u_core.u_regs.status_clear_mask",
  "u_core.u_regs.config_toggle", "u_core.u_regs.clear_toggle", "u_core.u_regs.bist_toggle", "u_core.u_regs.read_toggle",
  "u_core.u_regs.u_sync_spi.*"]
modes = ["func", "bist"]
reason = "The pad reset clears the SPI-domain registers directly, because spi_sck is stopped while rst_n is released. The host waits 1 us after the release before spi_cs_n falls."

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "Test pins that the tester holds for the whole mode"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the registers after synthesis and are stitched after global placement; each chain ends at its scan_out pad through a mux on test_mode."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain passes from one clock tree to another"
