// March C- memory BIST controller for all twelve SRAM macros.
module mbist (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_mode,    // pad level
  input  logic                  start,        // one cycle
  input  logic [11:0]           macro_fail,   // est0..est5, cov, inv, rxb0..rxb3
  output kariba_pkg::bist_bus_t bist,
  output logic                  busy,
  output logic                  done,
  output logic                  fail,
  output logic [11:0]           result,
  output logic                  done_event,
  output logic                  fail_event
);

  typedef enum logic [2:0] {
    IDLE,
    QUIESCE,
    SWITCH_ON,
    RUN,
    DRAIN,
    SWITCH_OFF,
    RELEASE
  } state_t;

  state_t     state;
  logic [5:0] wait_count;
  logic       mode_synced;
  logic       mode_seen;
  logic       run_start;

  // march position
  logic [2:0] element;
  logic [8:0] step;
  logic       phase;          // 0 read, 1 write in two-operation elements
  logic       single_op;
  logic       op_write;
  logic       op_value;
  logic       descending;
  logic       address_done;

  // bus flops
  logic       bus_enable;
  logic       bus_clock_on;
  logic       bus_write;
  logic       bus_read;
  logic [8:0] bus_address;
  logic       bus_data;
  logic       bus_clear;
  logic       read_stage;
  logic       value_stage;
  logic       bus_check;
  logic       bus_expected;

  // START
  sync_2ff u_sync_mode (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_mode),
    .q     (mode_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_seen <= 1'b0;
    end else begin
      mode_seen <= mode_synced;
    end
  end

  assign run_start = start || (mode_synced && !mode_seen);

  // MARCH ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign single_op = element == 3'd0 || element == 3'd5;
  assign op_write = element == 3'd0 || (element != 3'd5 && phase);
  assign op_value = op_write ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  assign descending = element == 3'd3 || element == 3'd4;
  assign address_done = single_op || phase;

  // SEQUENCE
  // The ports switch to BIST only while both macro clocks are stopped: the
  // functional clocks stop during QUIESCE (32 cycles cover several clk_io
  // periods), and the BIST clock runs only between SWITCH_ON and SWITCH_OFF.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      result <= '0;
      done_event <= 1'b0;
      fail_event <= 1'b0;
      bus_enable <= 1'b0;
      bus_clock_on <= 1'b0;
      bus_clear <= 1'b0;
      element <= '0;
      step <= '0;
      phase <= 1'b0;
    end else begin
      done_event <= 1'b0;
      fail_event <= 1'b0;
      bus_clear <= 1'b0;
      wait_count <= wait_count + 6'd1;
      case (state)
        IDLE: begin
          if (run_start) begin
            state <= QUIESCE;
            wait_count <= '0;
            busy <= 1'b1;
            done <= 1'b0;
            fail <= 1'b0;
          end
        end
        QUIESCE: begin
          if (wait_count == 6'd31) begin
            state <= SWITCH_ON;
            wait_count <= '0;
            bus_enable <= 1'b1;
            bus_clear <= 1'b1;
          end
        end
        SWITCH_ON: begin
          if (wait_count == 6'd2) begin
            state <= RUN;
            bus_clock_on <= 1'b1;
            element <= '0;
            step <= '0;
            phase <= 1'b0;
          end
        end
        RUN: begin
          if (address_done) begin
            phase <= 1'b0;
            step <= step + 9'd1;
            if (step == 9'd511) begin
              element <= element + 3'd1;
              if (element == 3'd5) begin
                state <= DRAIN;
                wait_count <= '0;
              end
            end
          end else begin
            phase <= 1'b1;
          end
        end
        DRAIN: begin
          if (wait_count == 6'd4) begin
            state <= SWITCH_OFF;
            wait_count <= '0;
            bus_clock_on <= 1'b0;
          end
        end
        SWITCH_OFF: begin
          if (wait_count == 6'd3) begin
            state <= RELEASE;
            wait_count <= '0;
            bus_enable <= 1'b0;
            result <= macro_fail;
            fail <= |macro_fail;
          end
        end
        RELEASE: begin
          if (wait_count == 6'd3) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
            done_event <= 1'b1;
            fail_event <= fail;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // BUS OPERATIONS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_write <= 1'b0;
      bus_read <= 1'b0;
      bus_address <= '0;
      bus_data <= 1'b0;
    end else begin
      bus_write <= state == RUN && op_write;
      bus_read <= state == RUN && !op_write;
      bus_address <= descending ? ~step : step;
      bus_data <= op_value;
    end
  end

  // COMPARE PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 1'b0;
      value_stage <= 1'b0;
      bus_check <= 1'b0;
      bus_expected <= 1'b0;
    end else begin
      read_stage <= bus_read;
      value_stage <= bus_data;
      bus_check <= read_stage;
      bus_expected <= value_stage;
    end
  end

  assign bist.enable = bus_enable;
  assign bist.clock_on = bus_clock_on;
  assign bist.write = bus_write;
  assign bist.read = bus_read;
  assign bist.address = bus_address;
  assign bist.data = bus_data;
  assign bist.check = bus_check;
  assign bist.expected = bus_expected;
  assign bist.clear = bus_clear;

endmodule
