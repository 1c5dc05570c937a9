// Residual covariance sums per subband, averaged into the COV macro with a block exponent.
module covariance_unit
  import lane_microcode_pkg::*;
#(
  parameter int LANES  = 3,
  parameter int STAGES = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic [3:0]                   phase,
  input  logic [STAGES-1:0]            stage_valid,
  input  logic [STAGES-1:0]            stage_first,
  input  logic [STAGES-1:0]            stage_erased,
  input  logic [STAGES-1:0][10:0]      stage_carrier,
  input  logic [STAGES-1:0][19:0]      stage_half,      // stage_carrier[][4], one copy per product I and Q
  input  logic [DESTINATIONS-1:0]      write,
  input  logic [LANES-1:0][39:0]       raw_i,
  input  logic [LANES-1:0][39:0]       raw_q,
  input  logic [3:0]                   cfg_cov_shift,
  input  logic                         load_request,    // covariance of one subband for the inverse
  input  logic [6:0]                   load_subband,
  output logic                         load_valid,
  output logic [2:0]                   load_word,       // 4 is the exponent word
  output logic [63:0]                  load_data,
  input  kariba_pkg::bist_bus_t        bist,
  output logic                         bist_fail
);

  localparam int II = kariba_pkg::slot_interval(LANES);
  localparam int LAST_AGE = age_c_x(LANES) + 1;
  localparam int LAST_STAGE = LAST_AGE / II;
  localparam logic [3:0] INVALID_EXPONENT = 4'd3;
  localparam int EXPONENT_BASE = 384;

  // value index of each product e_i conj(e_j), I part and Q part
  localparam int INDEX_I [10] = '{0, 4, 6, 8, 1, 10, 12, 2, 14, 3};
  localparam int INDEX_Q [10] = '{0, 5, 7, 9, 0, 11, 13, 0, 15, 0};
  localparam logic [9:0] COMPLEX = 10'b0101101110;

  logic signed [1:0][15:0][27:0] sums;
  logic [95:0]                   valid;

  // PRODUCT ARRIVALS
  // The raw result is registered in the lane at the end of the extract cycle.
  // Every product has a fixed lane and carrier stage in the schedule.
  logic [9:0] arrive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive <= '0;
    end else begin
      for (int n = 0; n < 10; n++) begin
        arrive[n] <= write[dst_c(n, stage_of_c(LANES, n))];
      end
    end
  end

  // PRODUCT ADDERS
  // The first carrier of a subband starts its sums from zero, or clears them
  // when it is erased or estimates only. This drops the partial sums of a
  // subband cut short by a stop in mid-symbol, which the engine never packs.
  logic [9:0]       accept;
  logic [9:0]       restart;
  logic [9:0]       half_i;
  logic [9:0]       half_q;
  logic [9:0][27:0] base_i;
  logic [9:0][27:0] added_i;
  logic [9:0][27:0] added_q;

  for (genvar n = 0; n < 10; n++) begin : g_add
    localparam int STAGE = stage_of_c(LANES, n);
    localparam int LANE = lane_of(LANES, dst_c(n, STAGE));

    assign accept[n] = arrive[n] & stage_valid[STAGE] & ~stage_first[STAGE] & ~stage_erased[STAGE];
    assign half_i[n] = stage_half[STAGE][2*n];
    assign half_q[n] = stage_half[STAGE][2*n + 1];
    assign restart[n] = arrive[n] & stage_valid[STAGE] & (stage_carrier[STAGE][3:0] == 4'd0);
    assign base_i[n] = restart[n] ? '0 : sums[half_i[n]][INDEX_I[n]];

    lane_adder #(.WIDTH (28)) u_add_i (
      .left (base_i[n]), .right (28'(raw_i[LANE])), .carry_in (1'b0),
      .sum (added_i[n])
    );

    if (COMPLEX[n]) begin : g_complex
      logic [27:0] base_q;

      assign base_q = restart[n] ? '0 : sums[half_q[n]][INDEX_Q[n]];

      lane_adder #(.WIDTH (28)) u_add_q (
        .left (base_q), .right (28'(raw_q[LANE])), .carry_in (1'b0),
        .sum (added_q[n])
      );
    end else begin : g_real
      assign added_q[n] = '0;
    end
  end

  // AVERAGING ENGINE
  typedef enum logic [3:0] {
    IDLE, EXPONENT_READ, EXPONENT_WAIT, WORD_READ, WORD_WAIT, UPDATE, NORMALISE, PACK, WORD_WRITE,
    EXPONENT_WRITE
  } state_t;

  state_t             state;
  logic [1:0]         wait_count;
  logic [1:0]         word;
  logic [1:0]         slot;
  logic [6:0]         subband;
  logic               parity;
  logic               subband_valid;
  logic [3:0]         new_exponent;
  logic [63:0]        buffer;
  logic signed [27:0] top;
  logic [2:0]         step;            // sub-step of UPDATE and PACK
  logic signed [27:0] sum_held;
  logic signed [27:0] old_held;
  logic signed [28:0] difference;
  logic signed [28:0] shifted;
  logic signed [27:0] update_value;
  logic signed [27:0] scaled;
  logic [15:0]        shift_select;    // one-hot shift of the next shifter step
  logic [3:0]         average_shift;   // m of this average
  logic [15:0]        old_select;      // one-hot old exponent
  logic [1:0][15:0]   engine_target;   // one-hot sum written by the engine in this cycle
  logic [3:0]         slot_select;     // one-hot slot
  logic               next_valid;      // valid[] of the subband in the LAST_STAGE carrier
  logic               loader_busy;
  logic               target_valid;
  logic [63:0]        read_data;

  logic               start;
  logic [10:0]        last_carrier;

  assign last_carrier = stage_carrier[LAST_STAGE];
  assign start = (phase == 4'(LAST_AGE % II)) & stage_valid[LAST_STAGE] & ~stage_first[LAST_STAGE]
               & (last_carrier[3:0] == 4'd15);

  function automatic logic [15:0] clip16(input logic signed [27:0] value);
    if (value > 28'sd32767) begin
      return 16'h7FFF;
    end else if (value < -28'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // update of value 4 word + slot
  // The update takes five steps per value and the packing four, so each step
  // holds one adder or one shifter. The engine needs about 165 of the 192
  // cycles of a subband at four lanes. A rounding shift is done as
  // v >>> (n - 1) followed by an add of half its low bit, so the rounding
  // bit rides as the carry of the next adder. Shift amounts and the written
  // sum are decoded into one-hot flops a step ahead.
  logic [3:0]         value_index;
  logic signed [27:0] old_value;
  logic [4:0]         top_bit;

  assign value_index = {word, slot};

  logic [1:0][15:0] target_select;

  always_comb begin
    target_select = '0;
    for (int h = 0; h < 2; h++) begin
      for (int v = 0; v < 16; v++) begin
        target_select[h][v] = (parity == 1'(h)) && (value_index == 4'(v));
      end
    end
  end

  logic signed [27:0] sum_read;

  always_comb begin
    sum_read = '0;
    for (int h = 0; h < 2; h++) begin
      for (int v = 0; v < 16; v++) begin
        if (parity == 1'(h) && word == 2'(v / 4) && slot_select[v % 4]) begin
          sum_read = sum_read | sums[h][v];
        end
      end
    end
  end

  always_comb begin
    logic [15:0] selected;
    logic signed [27:0] mantissa;
    selected = '0;
    for (int n = 0; n < 4; n++) begin
      selected = selected | ({16{slot_select[n]}} & buffer[16*n +: 16]);
    end
    mantissa = 28'($signed(selected));
    old_value = '0;
    for (int n = 0; n < 16; n++) begin
      old_value = old_value | ({28{old_select[n] & subband_valid}} & (mantissa <<< n));
    end
  end

  function automatic logic [28:0] shift_right(input logic signed [28:0] value, input logic [15:0] select);
    logic signed [28:0] term;
    logic [28:0]        shifted_value;
    shifted_value = {29{select[0]}} & value;
    for (int n = 1; n < 16; n++) begin
      term = value >>> (n - 1);
      shifted_value = shifted_value | ({29{select[n]}} & term);
    end
    return shifted_value;
  endfunction

  // ENGINE ADDERS
  // One adder forms sum - old, the other the rounded update and the packed
  // mantissa, so both can use prefix trees. old_held is zero while packing.
  logic [28:0] difference_sum;
  logic [27:0] round_right;
  logic        round_carry;
  logic [27:0] round_sum;

  lane_adder #(.WIDTH (29)) u_difference (
    .left (29'(sum_held)), .right (~29'(old_held)), .carry_in (1'b1), .sum (difference_sum)
  );

  assign round_right = shift_select[0] ? 28'(shifted) : 28'(shifted >>> 1);
  assign round_carry = ~shift_select[0] & shifted[0];

  lane_adder #(.WIDTH (28)) u_round (
    .left (old_held), .right (round_right), .carry_in (round_carry), .sum (round_sum)
  );

  always_comb begin
    top_bit = '0;
    for (int bit_index = 0; bit_index < 27; bit_index++) begin
      if (top[bit_index]) begin
        top_bit = 5'(bit_index);
      end
    end
    if (top[27]) begin
      top_bit = '0;
    end
  end

  // COV PORT
  logic        port_enable;
  logic        port_write;
  logic [8:0]  port_address;
  logic [63:0] port_data;
  logic [15:0] packed_value;

  // one mantissa per three cycles, packed into the buffer before its word is written
  assign packed_value = clip16(scaled);

  // LOADER FOR THE INVERSE
  logic [2:0] load_count;
  logic [6:0] load_target;
  logic [2:0] issue_count;
  logic       load_reading;
  logic       valid_set;
  logic [1:0] load_pipe;
  logic [1:0][2:0] load_pipe_word;

  assign load_reading = loader_busy & (issue_count < 3'd5) & target_valid;
  assign valid_set = (state == EXPONENT_WRITE) & ~load_reading;

  always_comb begin
    port_enable = 1'b0;
    port_write = 1'b0;
    port_address = '0;
    port_data = '0;
    if (load_reading) begin
      port_enable = 1'b1;
      port_address = (issue_count == 3'd0) ? 9'(EXPONENT_BASE + load_target)
                                           : {load_target, 2'(issue_count - 3'd1)};
    end else begin
      case (state)
        EXPONENT_READ: begin
          port_enable = subband_valid;
          port_address = 9'(EXPONENT_BASE + subband);
        end
        WORD_READ: begin
          port_enable = subband_valid;
          port_address = {subband, word};
        end
        WORD_WRITE: begin
          port_enable = 1'b1;
          port_write = 1'b1;
          port_address = {subband, word};
          port_data = buffer;
        end
        EXPONENT_WRITE: begin
          port_enable = 1'b1;
          port_write = 1'b1;
          port_address = 9'(EXPONENT_BASE + subband);
          port_data = {60'd0, new_exponent};
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loader_busy <= 1'b0;
      load_target <= '0;
      issue_count <= '0;
      load_count <= '0;
      load_pipe <= '0;
      load_pipe_word <= '0;
      load_valid <= 1'b0;
      load_word <= '0;
      load_data <= '0;
      target_valid <= 1'b0;
    end else begin
      load_pipe <= {load_pipe[0], 1'b0};
      load_pipe_word <= {load_pipe_word[0], 3'd0};
      load_valid <= 1'b0;
      if (load_request) begin
        loader_busy <= 1'b1;
        load_target <= load_subband;
        target_valid <= valid[load_subband] | (valid_set & (subband == load_subband));
        issue_count <= '0;
        load_count <= '0;
      end else if (loader_busy) begin
        if (target_valid) begin
          if (issue_count < 3'd5) begin
            issue_count <= issue_count + 3'd1;
            load_pipe[0] <= 1'b1;
            load_pipe_word[0] <= (issue_count == 3'd0) ? 3'd4 : issue_count - 3'd1;
          end
          if (load_pipe[1]) begin
            load_valid <= 1'b1;
            load_word <= load_pipe_word[1];
            load_data <= read_data;
            load_count <= load_count + 3'd1;
            if (load_count == 3'd4) begin
              loader_busy <= 1'b0;
            end
          end
        end else begin
          load_valid <= 1'b1;
          load_word <= (load_count == 3'd0) ? 3'd4 : load_count - 3'd1;
          load_data <= (load_count == 3'd0) ? {60'd0, INVALID_EXPONENT} : 64'd0;
          load_count <= load_count + 3'd1;
          if (load_count == 3'd4) begin
            loader_busy <= 1'b0;
          end
        end
      end
      // copy of valid[load_target], kept in step with the engine's write
      if (!load_request && valid_set && subband == load_target) begin
        target_valid <= 1'b1;
      end
    end
  end

  // SLOT OF THE ENGINE
  // The multiplexers of the buffer and the sums select with a one-hot copy.
  logic [1:0] slot_following;

  always_comb begin
    slot_following = slot;
    case (state)
      IDLE: if (start) slot_following = '0;
      WORD_WAIT: if (wait_count == 2'd1) slot_following = '0;
      UPDATE: if (step >= 3'd4) slot_following = slot + 2'd1;
      NORMALISE: slot_following = '0;
      PACK: if (step >= 3'd3) slot_following = slot + 2'd1;
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_select <= 4'b0001;
    end else begin
      slot_select <= 4'b0001 << slot_following;
    end
  end

  // SUMS
  // The products of a carrier and the engine never reach the same half in one
  // cycle. The engine clears each sum as it packs it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums <= '0;
    end else begin
      for (int n = 0; n < 10; n++) begin
        if (accept[n]) begin
          sums[half_i[n]][INDEX_I[n]] <= added_i[n];
          if (COMPLEX[n]) begin
            sums[half_q[n]][INDEX_Q[n]] <= added_q[n];
          end
        end else if (restart[n]) begin
          sums[half_i[n]][INDEX_I[n]] <= '0;
          if (COMPLEX[n]) begin
            sums[half_q[n]][INDEX_Q[n]] <= '0;
          end
        end
      end
      for (int h = 0; h < 2; h++) begin
        for (int v = 0; v < 16; v++) begin
          if (engine_target[h][v]) begin
            sums[h][v] <= update_value;
          end
        end
      end
    end
  end

  // VALID LOOKUP
  // Taken a cycle before the start, while the LAST_STAGE carrier is the same.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= valid[last_carrier[10:4]];
    end
  end

  // ENGINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      word <= '0;
      slot <= '0;
      subband <= '0;
      parity <= 1'b0;
      subband_valid <= 1'b0;
      new_exponent <= '0;
      buffer <= '0;
      top <= '0;
      step <= '0;
      sum_held <= '0;
      old_held <= '0;
      difference <= '0;
      shifted <= '0;
      update_value <= '0;
      scaled <= '0;
      shift_select <= '0;
      average_shift <= '0;
      old_select <= '0;
      engine_target <= '0;
      valid <= '0;
    end else begin
      slot <= slot_following;
      engine_target <= '0;
      case (state)
        IDLE: begin
          if (start) begin
            subband <= 7'(last_carrier[10:4]);
            parity <= last_carrier[4];
            subband_valid <= next_valid;
            average_shift <= cfg_cov_shift;
            top <= '0;
            word <= '0;
            state <= EXPONENT_READ;
          end
        end
        EXPONENT_READ: begin
          if (!load_reading) begin
            wait_count <= '0;
            state <= EXPONENT_WAIT;
          end
        end
        EXPONENT_WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            old_select <= 16'd1 << (subband_valid ? read_data[3:0] : 4'd0);
            state <= WORD_READ;
          end
        end
        WORD_READ: begin
          if (!load_reading) begin
            wait_count <= '0;
            state <= WORD_WAIT;
          end
        end
        WORD_WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            buffer <= read_data;
            step <= '0;
            state <= UPDATE;
          end
        end
        UPDATE: begin
          step <= step + 3'd1;
          case (step)
            3'd0: begin
              sum_held <= sum_read;
              old_held <= old_value;
            end
            3'd1: begin
              difference <= difference_sum;
              shift_select <= 16'd1 << average_shift;
            end
            3'd2: shifted <= shift_right(difference, shift_select);
            3'd3: begin
              update_value <= subband_valid ? round_sum : sum_held;
              engine_target <= target_select;
            end
            default: begin
              if (word == 2'd0 && update_value > top) begin
                top <= update_value;
              end
              step <= '0;
              if (slot == 2'd3) begin
                word <= word + 2'd1;
                state <= (word == 2'd3) ? NORMALISE : WORD_READ;
              end
            end
          endcase
        end
        NORMALISE: begin
          new_exponent <= (top_bit > 5'd13) ? 4'(top_bit - 5'd13) : 4'd0;
          word <= '0;
          step <= '0;
          state <= PACK;
        end
        PACK: begin
          step <= step + 3'd1;
          case (step)
            3'd0: begin
              difference <= 29'(sum_read);
              old_held <= '0;
              shift_select <= 16'd1 << new_exponent;
              update_value <= '0;
              engine_target <= target_select;
            end
            3'd1: shifted <= shift_right(difference, shift_select);
            3'd2: scaled <= round_sum;
            default: begin
              // Write each slot through a constant part-select. A variable one on the left
              // comes out of Yosys as a shift that the netlist simulation reads as zero.
              for (int s = 0; s < 4; s++) begin
                if (slot == 2'(s)) begin
                  buffer[16*s +: 16] <= packed_value;
                end
              end
              step <= '0;
              if (slot == 2'd3) begin
                state <= WORD_WRITE;
              end
            end
          endcase
        end
        WORD_WRITE: begin
          if (!load_reading) begin
            word <= word + 2'd1;
            state <= (word == 2'd3) ? EXPONENT_WRITE : PACK;
          end
        end
        EXPONENT_WRITE: begin
          if (!load_reading) begin
            valid[subband] <= 1'b1;
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // COV MACRO
  sram_1p_512x64 u_cov (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .enable     (port_enable),
    .write      (port_write),
    .address    (port_address),
    .write_data (port_data),
    .read_data  (read_data),
    .bist       (bist),
    .bist_fail  (bist_fail)
  );

endmodule
