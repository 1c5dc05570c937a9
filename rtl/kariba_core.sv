// Kariba-BF core: receive path, carrier pipeline, output path and control.
module kariba_core #(
  parameter int LANES = 3
) (
  input  logic       clk_core,
  input  logic       clk_io,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       rst_n,
  input  logic       test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       scan_en,
  input  logic       bist_mode,
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out,
  input  logic [5:0] tuner0_data,
  input  logic       tuner0_valid,
  input  logic       tuner0_frame,
  input  logic [5:0] tuner1_data,
  input  logic       tuner1_valid,
  input  logic       tuner1_frame,
  input  logic [5:0] tuner2_data,
  input  logic       tuner2_valid,
  input  logic       tuner2_frame,
  input  logic [5:0] tuner3_data,
  input  logic       tuner3_valid,
  input  logic       tuner3_frame,
  output logic [6:0] dec_data,
  output logic       dec_valid,
  output logic       dec_frame,
  output logic       irq
);

  // resets
  logic raw_core;
  logic raw_io;
  logic raw_fifo;
  logic raw_output;
  logic core_chip_rst_n;
  logic core_rst_n;
  logic core_fifo_rst_n;
  logic io_chip_rst_n;
  logic io_fifo_rst_n;
  logic io_output_rst_n;
  logic io_reset_request;                // io_reset in clk_core, stops the sequencer
  logic io_reset_wait;
  logic io_reset_hold;                   // sequencer stopped, buffers may be emptied

  // control
  logic        ctrl_core_reset;
  logic        ctrl_io_reset;
  logic        read_start;
  logic [6:0]  spi_address;
  logic        write_strobe;
  logic [15:0] write_data;
  logic [15:0] read_data;
  logic [3:0]  cfg_branch_enable;
  logic [3:0]  cfg_track_shift;
  logic [3:0]  cfg_cov_shift;
  logic [15:0] cfg_loading;
  logic [13:0] irq_mask;
  logic        status_clear;
  logic [13:0] status_clear_mask;
  logic [13:0] status;
  logic [12:0] symbol;

  // BIST
  kariba_pkg::bist_bus_t bist;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail;
  logic [11:0] bist_result;
  logic        bist_done_event;
  logic        bist_fail_event;
  logic [7:0]  pipeline_bist_fail;
  logic [3:0]  buffer_bist_fail;

  // receive path
  logic [3:0][5:0] tuner_data;
  logic [3:0]  tuner_valid;
  logic [3:0]  tuner_frame;
  logic [3:0]  buffer_write;
  logic [3:0][31:0] buffer_write_word;
  logic [3:0]  buffer_full;
  logic [3:0]  buffer_read;
  logic [3:0][31:0] buffer_read_word;
  logic [3:0][8:0] buffer_level;
  logic [3:0]  overflow_event;
  logic [3:0]  sync_loss_event;
  logic [3:0]  dropout_event;

  // carrier pipeline
  logic        slot_open;
  logic        carrier_valid;
  logic [47:0] carrier_i;
  logic [47:0] carrier_q;
  logic [3:0]  branch_active;
  logic [3:0]  branch_estimate;
  logic [10:0] carrier_index;
  logic [6:0]  symbol_index;
  logic        estimates_only;
  logic        sequencer_running;
  logic [3:0]  active_branches;

  // output path
  logic        out_valid;
  logic        output_write;
  logic        output_end;
  logic [29:0] out_word;
  logic        fifo_write;
  logic [30:0] fifo_write_word;       // {end marker, carrier}
  logic [4:0]  fifo_level;
  logic        fifo_read;
  logic [30:0] fifo_read_word;
  logic [4:0]  fifo_read_level;
  logic        fifo_tail_end;

  // RESET TREE
  assign raw_core = rst_n & ~ctrl_core_reset & ~bist_busy;
  assign raw_io = rst_n & ~ctrl_io_reset & ~bist_busy;
  assign raw_output = raw_core & raw_io;

  // An I/O reset alone empties the buffers only after the sequencer has stopped, so that no
  // check or fetch in clk_core meets a word being cleared. The release is not delayed, which
  // keeps the edge at which the tuner ports accept beats again.
  assign raw_fifo = raw_core & ~(ctrl_io_reset & io_reset_hold);

  sync_2ff u_io_reset_sync (
    .clk   (clk_core),
    .rst_n (core_chip_rst_n),
    .d     (ctrl_io_reset),
    .q     (io_reset_request)
  );

  // The sequencer stops on the edge after io_reset_request and the buffers clear on the edge after that.
  always_ff @(posedge clk_core or negedge core_chip_rst_n) begin
    if (!core_chip_rst_n) begin
      io_reset_wait <= 1'b0;
      io_reset_hold <= 1'b0;
    end else begin
      io_reset_wait <= io_reset_request;
      io_reset_hold <= io_reset_wait;
    end
  end

  reset_sync u_reset_core_chip (
    .clk        (clk_core),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (core_chip_rst_n)
  );

  reset_sync u_reset_core (
    .clk        (clk_core),
    .rst_n_in   (raw_core),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (core_rst_n)
  );

  reset_sync u_reset_core_fifo (
    .clk        (clk_core),
    .rst_n_in   (raw_fifo),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (core_fifo_rst_n)
  );

  // The I/O event toggles take the chip reset alone, because a toggle
  // cleared by a soft reset would read as an event in the core.
  reset_sync u_reset_io_chip (
    .clk        (clk_io),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (io_chip_rst_n)
  );

  reset_sync u_reset_io_fifo (
    .clk        (clk_io),
    .rst_n_in   (raw_fifo),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (io_fifo_rst_n)
  );

  // The decoder outputs go low as soon as any reset asserts.
  reset_sync u_reset_io_output (
    .clk        (clk_io),
    .rst_n_in   (raw_output),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (io_output_rst_n)
  );

  // RECEIVE PATH
  assign tuner_data[0] = tuner0_data;
  assign tuner_data[1] = tuner1_data;
  assign tuner_data[2] = tuner2_data;
  assign tuner_data[3] = tuner3_data;
  assign tuner_valid = {tuner3_valid, tuner2_valid, tuner1_valid, tuner0_valid};
  assign tuner_frame = {tuner3_frame, tuner2_frame, tuner1_frame, tuner0_frame};

  rx_port u_rx_port0 (
    .clk_io          (clk_io),
    .rst_n           (io_fifo_rst_n),
    .tuner_data      (tuner_data[0]),
    .tuner_valid     (tuner_valid[0]),
    .tuner_frame     (tuner_frame[0]),
    .write           (buffer_write[0]),
    .write_word      (buffer_write_word[0]),
    .full            (buffer_full[0]),
    .overflow_event  (overflow_event[0]),
    .sync_loss_event (sync_loss_event[0])
  );

  rx_port u_rx_port1 (
    .clk_io          (clk_io),
    .rst_n           (io_fifo_rst_n),
    .tuner_data      (tuner_data[1]),
    .tuner_valid     (tuner_valid[1]),
    .tuner_frame     (tuner_frame[1]),
    .write           (buffer_write[1]),
    .write_word      (buffer_write_word[1]),
    .full            (buffer_full[1]),
    .overflow_event  (overflow_event[1]),
    .sync_loss_event (sync_loss_event[1])
  );

  rx_port u_rx_port2 (
    .clk_io          (clk_io),
    .rst_n           (io_fifo_rst_n),
    .tuner_data      (tuner_data[2]),
    .tuner_valid     (tuner_valid[2]),
    .tuner_frame     (tuner_frame[2]),
    .write           (buffer_write[2]),
    .write_word      (buffer_write_word[2]),
    .full            (buffer_full[2]),
    .overflow_event  (overflow_event[2]),
    .sync_loss_event (sync_loss_event[2])
  );

  rx_port u_rx_port3 (
    .clk_io          (clk_io),
    .rst_n           (io_fifo_rst_n),
    .tuner_data      (tuner_data[3]),
    .tuner_valid     (tuner_valid[3]),
    .tuner_frame     (tuner_frame[3]),
    .write           (buffer_write[3]),
    .write_word      (buffer_write_word[3]),
    .full            (buffer_full[3]),
    .overflow_event  (overflow_event[3]),
    .sync_loss_event (sync_loss_event[3])
  );

  rx_buffer u_rx_buffer0 (
    .clk_io          (clk_io),
    .io_fifo_rst_n   (io_fifo_rst_n),
    .write           (buffer_write[0]),
    .write_word      (buffer_write_word[0]),
    .full            (buffer_full[0]),
    .clk_core        (clk_core),
    .core_fifo_rst_n (core_fifo_rst_n),
    .test_mode       (test_mode),
    .read            (buffer_read[0]),
    .read_word       (buffer_read_word[0]),
    .level           (buffer_level[0]),
    .bist            (bist),
    .bist_fail       (buffer_bist_fail[0])
  );

  rx_buffer u_rx_buffer1 (
    .clk_io          (clk_io),
    .io_fifo_rst_n   (io_fifo_rst_n),
    .write           (buffer_write[1]),
    .write_word      (buffer_write_word[1]),
    .full            (buffer_full[1]),
    .clk_core        (clk_core),
    .core_fifo_rst_n (core_fifo_rst_n),
    .test_mode       (test_mode),
    .read            (buffer_read[1]),
    .read_word       (buffer_read_word[1]),
    .level           (buffer_level[1]),
    .bist            (bist),
    .bist_fail       (buffer_bist_fail[1])
  );

  rx_buffer u_rx_buffer2 (
    .clk_io          (clk_io),
    .io_fifo_rst_n   (io_fifo_rst_n),
    .write           (buffer_write[2]),
    .write_word      (buffer_write_word[2]),
    .full            (buffer_full[2]),
    .clk_core        (clk_core),
    .core_fifo_rst_n (core_fifo_rst_n),
    .test_mode       (test_mode),
    .read            (buffer_read[2]),
    .read_word       (buffer_read_word[2]),
    .level           (buffer_level[2]),
    .bist            (bist),
    .bist_fail       (buffer_bist_fail[2])
  );

  rx_buffer u_rx_buffer3 (
    .clk_io          (clk_io),
    .io_fifo_rst_n   (io_fifo_rst_n),
    .write           (buffer_write[3]),
    .write_word      (buffer_write_word[3]),
    .full            (buffer_full[3]),
    .clk_core        (clk_core),
    .core_fifo_rst_n (core_fifo_rst_n),
    .test_mode       (test_mode),
    .read            (buffer_read[3]),
    .read_word       (buffer_read_word[3]),
    .level           (buffer_level[3]),
    .bist            (bist),
    .bist_fail       (buffer_bist_fail[3])
  );

  // SEQUENCER AND PIPELINE
  carrier_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .core_fifo_rst_n   (core_fifo_rst_n),
    .fifo_stop         (io_reset_request),
    .cfg_branch_enable (cfg_branch_enable),
    .buffer_read       (buffer_read),
    .buffer_level      (buffer_level),
    .buffer_word       (buffer_read_word),
    .slot_open         (slot_open),
    .carrier_valid     (carrier_valid),
    .carrier_i         (carrier_i),
    .carrier_q         (carrier_q),
    .branch_active     (branch_active),
    .branch_estimate   (branch_estimate),
    .carrier_index     (carrier_index),
    .symbol_index      (symbol_index),
    .estimates_only    (estimates_only),
    .out_valid         (out_valid),
    .output_level      (fifo_level),
    .output_write      (output_write),
    .output_end        (output_end),
    .dropout_event     (dropout_event),
    .active_branches   (active_branches),
    .running           (sequencer_running)
  );

  carrier_pipeline #(
    .LANES (LANES)
  ) u_pipeline (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .slot_open       (slot_open),
    .carrier_valid   (carrier_valid),
    .carrier_i       (carrier_i),
    .carrier_q       (carrier_q),
    .branch_active   (branch_active),
    .branch_estimate (branch_estimate),
    .carrier_index   (carrier_index),
    .symbol_index    (symbol_index),
    .estimates_only  (estimates_only),
    .out_valid       (out_valid),
    .out_word        (out_word),
    .cfg_track_shift (cfg_track_shift),
    .cfg_cov_shift   (cfg_cov_shift),
    .cfg_loading     (cfg_loading),
    .bist            (bist),
    .bist_fail       (pipeline_bist_fail)
  );

  // OUTPUT PATH
  assign fifo_write = output_write | output_end;
  assign fifo_write_word = {output_end, out_word};

  output_fifo u_output_fifo (
    .clk_core        (clk_core),
    .core_fifo_rst_n (core_fifo_rst_n),
    .write           (fifo_write),
    .write_word      (fifo_write_word),
    .level           (fifo_level),
    .clk_io          (clk_io),
    .io_fifo_rst_n   (io_fifo_rst_n),
    .read            (fifo_read),
    .read_word       (fifo_read_word),
    .read_level      (fifo_read_level),
    .read_tail_end   (fifo_tail_end)
  );

  tx_port u_tx_port (
    .clk_io        (clk_io),
    .rst_n         (io_fifo_rst_n),
    .output_rst_n  (io_output_rst_n),
    .fifo_word     (fifo_read_word),
    .fifo_level    (fifo_read_level),
    .fifo_tail_end (fifo_tail_end),
    .fifo_read     (fifo_read),
    .dec_data      (dec_data),
    .dec_valid     (dec_valid),
    .dec_frame     (dec_frame)
  );

  // SPI AND REGISTERS
  spi_slave u_spi (
    .spi_sck      (spi_sck),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .read_start   (read_start),
    .address      (spi_address),
    .write_strobe (write_strobe),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // The sequencer keeps its last symbol and mask after a return to start-up, so they are masked here.
  assign symbol = {sequencer_running, {12{sequencer_running}} & {active_branches, 1'b0, symbol_index}};

  reg_file u_regs (
    .spi_sck           (spi_sck),
    .rst_n             (rst_n),
    .read_start        (read_start),
    .address           (spi_address),
    .write_strobe      (write_strobe),
    .write_data        (write_data),
    .read_data         (read_data),
    .ctrl_core_reset   (ctrl_core_reset),
    .ctrl_io_reset     (ctrl_io_reset),
    .clk_core          (clk_core),
    .core_chip_rst_n   (core_chip_rst_n),
    .cfg_branch_enable (cfg_branch_enable),
    .cfg_track_shift   (cfg_track_shift),
    .cfg_cov_shift     (cfg_cov_shift),
    .cfg_loading       (cfg_loading),
    .irq_mask          (irq_mask),
    .status_clear      (status_clear),
    .status_clear_mask (status_clear_mask),
    .bist_start        (bist_start),
    .bist_busy         (bist_busy),
    .status            (status),
    .bist_result       (bist_result),
    .symbol            (symbol)
  );

  // STATUS AND INTERRUPT
  status_irq u_status (
    .clk_io          (clk_io),
    .io_rst_n        (io_chip_rst_n),
    .overflow_event  (overflow_event),
    .sync_loss_event (sync_loss_event),
    .clk_core        (clk_core),
    .core_rst_n      (core_chip_rst_n),
    .dropout_event   (dropout_event),
    .bist_done_event (bist_done_event),
    .bist_fail_event (bist_fail_event),
    .clear           (status_clear),
    .clear_mask      (status_clear_mask),
    .irq_mask        (irq_mask),
    .status          (status),
    .irq             (irq)
  );

  // MEMORY BIST
  mbist u_mbist (
    .clk        (clk_core),
    .rst_n      (core_chip_rst_n),
    .bist_mode  (bist_mode),
    .start      (bist_start),
    .macro_fail ({buffer_bist_fail, pipeline_bist_fail}),
    .bist       (bist),
    .busy       (bist_busy),
    .done       (bist_done),
    .fail       (bist_fail),
    .result     (bist_result),
    .done_event (bist_done_event),
    .fail_event (bist_fail_event)
  );

  // TEST OUTPUTS
  // Scan insertion takes over scan_in, scan_en and scan_out.
  assign scan_out[1:0] = bist_mode ? {bist_fail, bist_done} : 2'b00;
  assign scan_out[3:2] = 2'b00;

endmodule
