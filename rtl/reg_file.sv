// Register file with its SPI-side registers and core-side copies.
module reg_file (
  // SPI side
  input  logic        spi_sck,
  input  logic        rst_n,
  input  logic        read_start,
  input  logic [6:0]  address,
  input  logic        write_strobe,
  input  logic [15:0] write_data,
  output logic [15:0] read_data,
  output logic        ctrl_core_reset,
  output logic        ctrl_io_reset,

  // core side
  input  logic        clk_core,
  input  logic        core_chip_rst_n,
  output logic [3:0]  cfg_branch_enable,
  output logic [3:0]  cfg_track_shift,
  output logic [3:0]  cfg_cov_shift,
  output logic [15:0] cfg_loading,
  output logic [13:0] irq_mask,
  output logic        status_clear,       // one cycle
  output logic [13:0] status_clear_mask,  // valid with status_clear
  output logic        bist_start,         // one cycle
  input  logic        bist_busy,
  input  logic [13:0] status,
  input  logic [11:0] bist_result,
  input  logic [12:0] symbol
);

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_TRACKING = 7'h02;
  localparam logic [6:0] ADDR_LOADING = 7'h03;
  localparam logic [6:0] ADDR_STATUS = 7'h04;
  localparam logic [6:0] ADDR_IRQ_MASK = 7'h05;
  localparam logic [6:0] ADDR_BIST_RESULT = 7'h06;
  localparam logic [6:0] ADDR_SYMBOL = 7'h07;
  localparam logic [6:0] ADDR_REVISION = 7'h08;
  localparam logic [15:0] CHIP_ID = 16'h4B42;
  // Release number: major in bits 15:8, minor in bits 7:0. In the layout each
  // bit comes from its own tie cell, so a later release changes it in metal.
  localparam logic [15:0] REVISION = 16'h0203;

  // SPI-side registers
  logic [3:0]  branch_enable;
  logic [7:0]  tracking;
  logic [15:0] loading;
  logic [13:0] spi_irq_mask;
  logic [13:0] clear_mask;
  logic        config_toggle;
  logic        clear_toggle;
  logic        bist_toggle;
  logic        read_toggle;
  logic        ack_synced;
  logic        bist_busy_synced;
  logic        write_config;
  logic        bist_accept;

  // core-side state
  logic [3:0]  request_synced;
  logic [3:0]  request_seen;
  logic [3:0]  request_change;
  logic [15:0] capture;
  logic [15:0] core_value;

  // SPI WRITES
  assign write_config = write_strobe && (address == ADDR_CONTROL || address == ADDR_TRACKING
                                         || address == ADDR_LOADING || address == ADDR_IRQ_MASK);

  // BIST start needs both soft resets held before and in the written value.
  assign bist_accept = write_strobe && address == ADDR_CONTROL && write_data[2]
                       && write_data[1:0] == 2'b11 && ctrl_core_reset && ctrl_io_reset;

  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_core_reset <= 1'b0;
      ctrl_io_reset <= 1'b0;
      branch_enable <= 4'hF;
      tracking <= 8'h43;
      loading <= 16'h0100;
      spi_irq_mask <= '0;
      clear_mask <= '0;
    end else if (write_strobe) begin
      case (address)
        ADDR_CONTROL: begin
          ctrl_core_reset <= write_data[0];
          ctrl_io_reset <= write_data[1];
          branch_enable <= write_data[7:4];
        end
        ADDR_TRACKING: tracking <= write_data[7:0];
        ADDR_LOADING: loading <= write_data;
        ADDR_STATUS: clear_mask <= write_data[13:0];
        ADDR_IRQ_MASK: spi_irq_mask <= write_data[13:0];
        default: ;
      endcase
    end
  end

  // REQUEST TOGGLES
  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      config_toggle <= 1'b0;
      clear_toggle <= 1'b0;
      bist_toggle <= 1'b0;
      read_toggle <= 1'b0;
    end else begin
      if (write_config) begin
        config_toggle <= ~config_toggle;
      end
      if (write_strobe && address == ADDR_STATUS) begin
        clear_toggle <= ~clear_toggle;
      end
      if (bist_accept) begin
        bist_toggle <= ~bist_toggle;
      end
      if (read_start) begin
        read_toggle <= ~read_toggle;
      end
    end
  end

  // SPI READS
  // The core's seen flop of the read request is the acknowledge: it changes
  // in the cycle that loads the capture register.
  sync_2ff #(.WIDTH(2)) u_sync_spi (
    .clk   (spi_sck),
    .rst_n (rst_n),
    .d     ({request_seen[3], bist_busy}),
    .q     ({ack_synced, bist_busy_synced})
  );

  always_comb begin
    case (address)
      ADDR_ID: read_data = CHIP_ID;
      ADDR_CONTROL: read_data = {8'h00, branch_enable, 1'b0, bist_busy_synced, ctrl_io_reset, ctrl_core_reset};
      ADDR_TRACKING: read_data = {8'h00, tracking};
      ADDR_LOADING: read_data = loading;
      ADDR_IRQ_MASK: read_data = {2'b00, spi_irq_mask};
      ADDR_STATUS, ADDR_BIST_RESULT, ADDR_SYMBOL: read_data = (ack_synced == read_toggle) ? capture : 16'h0000;
      ADDR_REVISION: read_data = REVISION;
      default: read_data = 16'h0000;
    endcase
  end

  // CORE-SIDE REQUESTS
  sync_2ff #(.WIDTH(4)) u_sync_core (
    .clk   (clk_core),
    .rst_n (core_chip_rst_n),
    .d     ({read_toggle, bist_toggle, clear_toggle, config_toggle}),
    .q     (request_synced)
  );

  assign request_change = request_synced ^ request_seen;

  always_ff @(posedge clk_core or negedge core_chip_rst_n) begin
    if (!core_chip_rst_n) begin
      request_seen <= '0;
    end else begin
      request_seen <= request_synced;
    end
  end

  // CORE CONFIGURATION COPIES
  always_ff @(posedge clk_core or negedge core_chip_rst_n) begin
    if (!core_chip_rst_n) begin
      cfg_branch_enable <= 4'hF;
      cfg_track_shift <= 4'h3;
      cfg_cov_shift <= 4'h4;
      cfg_loading <= 16'h0100;
      irq_mask <= '0;
    end else if (request_change[0]) begin
      cfg_branch_enable <= branch_enable;
      cfg_track_shift <= tracking[3:0];
      cfg_cov_shift <= tracking[7:4];
      cfg_loading <= loading;
      irq_mask <= spi_irq_mask;
    end
  end

  assign status_clear = request_change[1];
  assign status_clear_mask = clear_mask;
  assign bist_start = request_change[2];

  // CORE READ CAPTURE
  // The SPI address is held from edge 8, so it is stable when the request
  // arrives here.
  always_comb begin
    case (address)
      ADDR_STATUS: core_value = {2'b00, status};
      ADDR_BIST_RESULT: core_value = {4'h0, bist_result};
      ADDR_SYMBOL: core_value = {3'b000, symbol};
      default: core_value = 16'h0000;
    endcase
  end

  always_ff @(posedge clk_core or negedge core_chip_rst_n) begin
    if (!core_chip_rst_n) begin
      capture <= '0;
    end else if (request_change[3]) begin
      capture <= core_value;
    end
  end

endmodule
