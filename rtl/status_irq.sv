// Sticky status bits and the interrupt output.
module status_irq (
  // I/O side
  input  logic        clk_io,
  input  logic        io_rst_n,
  input  logic [3:0]  overflow_event,     // one clk_io cycle each
  input  logic [3:0]  sync_loss_event,

  // core side
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic [3:0]  dropout_event,
  input  logic        bist_done_event,
  input  logic        bist_fail_event,
  input  logic        clear,
  input  logic [13:0] clear_mask,
  input  logic [13:0] irq_mask,
  output logic [13:0] status,
  output logic        irq
);

  logic [7:0]  io_toggle;
  logic [7:0]  io_toggle_synced;
  logic [7:0]  io_toggle_seen;
  logic [7:0]  io_event;
  logic [13:0] set;
  logic [13:0] cleared;

  // I/O EVENT TOGGLES
  always_ff @(posedge clk_io or negedge io_rst_n) begin
    if (!io_rst_n) begin
      io_toggle <= '0;
    end else begin
      io_toggle <= io_toggle ^ {sync_loss_event, overflow_event};
    end
  end

  sync_2ff #(.WIDTH(8)) u_sync_events (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (io_toggle),
    .q     (io_toggle_synced)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      io_toggle_seen <= '0;
    end else begin
      io_toggle_seen <= io_toggle_synced;
    end
  end

  assign io_event = io_toggle_synced ^ io_toggle_seen;

  // STICKY BITS
  // An event in the cycle of a clear wins, so no event is lost.
  assign set = {bist_fail_event, bist_done_event, dropout_event, io_event};
  assign cleared = clear ? clear_mask : 14'h0000;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~cleared) | set;
    end
  end

  // INTERRUPT
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status & irq_mask);
    end
  end

endmodule
