// Cholesky factorisation and triangular inversion of one subband's covariance on the spare lane slots.
module inverse_unit
  import lane_microcode_pkg::*;
#(
  parameter int LANES  = 3,
  parameter int STAGES = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic                         advance,
  input  logic                         start,            // first carrier of subband b: invert b + 1
  input  logic [6:0]                   start_subband,
  input  logic [3:0]                   start_mask,
  input  logic [15:0]                  cfg_loading,
  output logic                         load_request,
  output logic [6:0]                   load_subband,
  input  logic                         load_valid,
  input  logic [2:0]                   load_word,
  input  logic [63:0]                  load_data,
  output logic                         run,
  output logic [5:0]                   step,
  input  logic [LANES-1:0][31:0]       result,
  input  logic [DESTINATIONS-1:0]      write,
  input  logic [LANES-1:0][39:0]       raw_i,
  output logic [SOURCES-1:0][31:0]     operand,
  output logic [4:0][7:0]              exponent,         // e0..e3, et
  output logic [1:0][4:0]              bank_select,      // one-hot half and word of bank_data
  output logic [63:0]                  bank_data,
  input  kariba_pkg::bist_bus_t        bist,
  output logic                         bist_fail
);

  localparam int STEPS = steps(LANES);
  localparam int NAMES = 35;
  localparam int TARGET [NAMES] = '{
    DST_TQ0, DST_TQ1, DST_TQ2, DST_TQ3, DST_RM0, DST_RM1, DST_RM2, DST_RM3, DST_L10, DST_L20,
    DST_L21, DST_L30, DST_L31, DST_L32, DST_N21, DST_N31, DST_N32, DST_W10, DST_W20, DST_W21,
    DST_W30, DST_W31, DST_W32, DST_S10, DST_S20, DST_S21, DST_S30, DST_S31, DST_S32, DST_R01,
    DST_R02, DST_R03, DST_R12, DST_R13, DST_R23};
  localparam int SOURCE [NAMES] = '{
    SRC_TQ0, SRC_TQ1, SRC_TQ2, SRC_TQ3, SRC_RM0, SRC_RM1, SRC_RM2, SRC_RM3, SRC_L10, SRC_L20,
    SRC_L21, SRC_L30, SRC_L31, SRC_L32, SRC_N21, SRC_N31, SRC_N32, SRC_W10, SRC_W20, SRC_W21,
    SRC_W30, SRC_W31, SRC_W32, SRC_S10, SRC_S20, SRC_S21, SRC_S30, SRC_S31, SRC_S32, SRC_R01,
    SRC_R02, SRC_R03, SRC_R12, SRC_R13, SRC_R23};
  localparam int A_SOURCE [10] = '{SRC_A00, SRC_A01, SRC_A02, SRC_A03, SRC_A11, SRC_A12, SRC_A13,
                                   SRC_A22, SRC_A23, SRC_A33};
  localparam int PIVOT [3] = '{DST_D1, DST_D2, DST_D3};
  localparam int DIAGONAL [4] = '{DST_R00, DST_R11, DST_R22, DST_R33};
  localparam int W_DIAGONAL [4] = '{SRC_W00, SRC_W11, SRC_W22, SRC_W33};
  localparam int DM_SOURCE [4] = '{SRC_DM0, SRC_DM1, SRC_DM2, SRC_DM3};
  localparam int RS_SOURCE [4] = '{SRC_RS0, SRC_RS1, SRC_RS2, SRC_RS3};
  localparam int Q_SOURCE [4] = '{SRC_Q0, SRC_Q1, SRC_Q2, SRC_Q3};
  // value index of A(i, j) in a subband word and whether it is on the diagonal
  localparam int A_VALUE [10] = '{0, 4, 6, 8, 1, 10, 12, 2, 14, 3};
  localparam int A_ROW [10] = '{0, 0, 0, 0, 1, 1, 1, 2, 2, 3};
  localparam int A_COLUMN [10] = '{0, 1, 2, 3, 1, 2, 3, 2, 3, 3};

  function automatic logic [31:0] rsqrt_seed(input logic [5:0] index);
    case (index)
      6'd16: return 32'd2114747424;
      6'd17: return 32'd2053403911;
      6'd18: return 32'd1997172405;
      6'd19: return 32'd1945266439;
      6'd20: return 32'd1897227239;
      6'd21: return 32'd1852596034;
      6'd22: return 32'd1810914053;
      6'd23: return 32'd1771984678;
      6'd24: return 32'd1735480216;
      6'd25: return 32'd1701072976;
      6'd26: return 32'd1668697417;
      6'd27: return 32'd1638025848;
      6'd28: return 32'd1609058268;
      6'd29: return 32'd1581532524;
      6'd30: return 32'd1555383077;
      6'd31: return 32'd1530544389;
      6'd32: return 32'd1506819845;
      6'd33: return 32'd1484143907;
      6'd34: return 32'd1462451037;
      6'd35: return 32'd1441741233;
      6'd36: return 32'd1421817884;
      6'd37: return 32'd1402746525;
      6'd38: return 32'd1384396082;
      6'd39: return 32'd1366766553;
      6'd40: return 32'd1349792401;
      6'd41: return 32'd1333408089;
      6'd42: return 32'd1317679153;
      6'd43: return 32'd1302408980;
      6'd44: return 32'd1287728646;
      6'd45: return 32'd1273441538;
      6'd46: return 32'd1259678731;
      6'd47: return 32'd1246374686;
      6'd48: return 32'd1233463866;
      6'd49: return 32'd1220946272;
      6'd50: return 32'd1208756366;
      6'd51: return 32'd1196959684;
      6'd52: return 32'd1185556227;
      6'd53: return 32'd1174414920;
      6'd54: return 32'd1163601300;
      6'd55: return 32'd1153049831;
      6'd56: return 32'd1142826048;
      6'd57: return 32'd1132798878;
      6'd58: return 32'd1123099394;
      6'd59: return 32'd1113596523;
      6'd60: return 32'd1104355802;
      6'd61: return 32'd1095377229;
      6'd62: return 32'd1086529732;
      6'd63: return 32'd1077944384;      default: return {16'd32767, 16'd32766};
    endcase
  endfunction

  function automatic logic [15:0] clip16(input logic signed [40:0] value);
    if (value > 41'sd32767) begin
      return 16'h7FFF;
    end else if (value < -41'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // clip16 of the rounded shift (value + 2^(shift-1)) >> shift, or value << -shift.
  // Only 19 bits of value 2^(1 - shift) are formed, and a value that needs more
  // saturates by its sign. The increment of the field is a prefix adder
  // outside the functions.
  function automatic logic [18:0] round_field(input logic signed [39:0] value, input logic signed [7:0] shift);
    logic signed [55:0] padded;
    padded = {value, 16'd0};
    return 19'(padded >>> 6'(shift + 8'sd15));
  endfunction

  function automatic logic round_overflows(input logic signed [39:0] value, input logic signed [7:0] shift);
    logic [38:0] changes;
    logic        overflow;
    changes = value[38:0] ^ value[39:1];
    overflow = 1'b0;
    for (int bit_index = 0; bit_index < 39; bit_index++) begin
      if (bit_index >= int'(shift) + 16 && changes[bit_index]) begin
        overflow = 1'b1;
      end
    end
    return overflow;
  endfunction

  function automatic logic [15:0] round_finish(input logic overflow, input logic sign, input logic [18:0] incremented);
    logic signed [18:0] rounded;
    rounded = $signed(incremented) >>> 1;
    if (overflow) begin
      return sign ? 16'h8000 : 16'h7FFF;
    end else if (!(&rounded[18:15] | ~|rounded[18:15])) begin
      return rounded[18] ? 16'h8000 : 16'h7FFF;
    end
    return rounded[15:0];
  endfunction

  function automatic logic [15:0] round_saturate(input logic signed [39:0] value, input logic signed [7:0] shift,
                                                 input logic [18:0] incremented);
    return round_finish(round_overflows(value, shift), value[39], incremented);
  endfunction

  function automatic logic [5:0] leading_one(input logic signed [39:0] value);
    logic [5:0] top;
    top = '0;
    for (int bit_index = 0; bit_index < 39; bit_index++) begin
      if (value[bit_index]) begin
        top = 6'(bit_index);
      end
    end
    return value[39] ? 6'd0 : top;
  endfunction

  // SEQUENCE
  typedef enum logic [2:0] {IDLE, LOAD, READY, RUN, ROUND, STORE, FETCH} state_t;

  state_t      state;
  logic [6:0]  target;
  logic [3:0]  mask;
  logic [14:0] diagonal_loading;         // LOADING >> 1, taken at the start
  logic [3:0]  cov_exponent;
  logic [2:0]  count;
  logic        program_start;

  // MATRIX A WITH LOADING AND MASK
  logic [9:0][31:0] a_value;
  logic [1:0][63:0] unused_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_value <= '0;
      cov_exponent <= '0;
    end else if (state == LOAD && load_valid) begin
      if (load_word == 3'd4) begin
        cov_exponent <= load_data[3:0];
      end else begin
        for (int n = 0; n < 10; n++) begin
          if (load_word[1:0] == 2'(A_VALUE[n] / 4)) begin
            if (A_ROW[n] == A_COLUMN[n]) begin
              a_value[n] <= {clip16(41'($signed(load_data[16*(A_VALUE[n]%4) +: 16]))
                                    + 41'(diagonal_loading)), 16'd0};
            end else begin
              a_value[n] <= {load_data[16*(A_VALUE[n]%4) +: 16], load_data[16*(A_VALUE[n]%4+1) +: 16]};
            end
            if (!mask[A_ROW[n]] || !mask[A_COLUMN[n]]) begin
              a_value[n] <= (A_ROW[n] == A_COLUMN[n]) ? {16'd32767, 16'd0} : 32'd0;
            end
          end
        end
      end
    end
  end

  // LANE RESULTS
  // Values whose lifetimes do not overlap share a working register.
  localparam int REGISTERS = inverse_registers(LANES);

  logic [REGISTERS-1:0][31:0] working;
  logic [NAMES-1:0][31:0]     value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      working <= '0;
    end else begin
      for (int n = 0; n < NAMES; n++) begin
        if (write[TARGET[n]]) begin
          working[inverse_register(LANES, n)] <= result[lane_of(LANES, TARGET[n])];
        end
      end
    end
  end

  always_comb begin
    for (int n = 0; n < NAMES; n++) begin
      value[n] = working[inverse_register(LANES, n)];
    end
  end

  // PIVOT NORMALISER AND RECIPROCAL SQUARE ROOT SEED
  // d = dm 4^-e with dm in [0.25, 1) as Q1.15, so the shift is odd. The
  // leading one and the exponent are found in the cycle after the extract,
  // the shift and the seed lookup in the next one, in time for the first
  // product two cycles later. The first pivot a_00 is taken while the
  // program waits in READY.
  logic [2:0]         pivot_hit;
  logic               pivot_shift_now;
  logic signed [39:0] pivot_raw;
  logic [5:0]         pivot_top;
  logic signed [7:0]  pivot_shift;
  logic signed [39:0] pivot_held;
  logic signed [7:0]  pivot_shift_held;
  logic [15:0]        pivot_mantissa;
  logic [15:0]        dm;                   // pivots are normalised one after another
  logic [3:0][7:0]    pivot_exponent;
  logic [31:0]        seed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot_hit <= '0;
    end else begin
      for (int j = 0; j < 3; j++) begin
        pivot_hit[j] <= write[PIVOT[j]];
      end
    end
  end

  always_comb begin
    pivot_raw = (state == READY) ? (40'($signed(a_value[0][31:16])) <<< 15) : '0;
    for (int j = 0; j < 3; j++) begin
      pivot_raw = pivot_raw | ({40{pivot_hit[j]}} & raw_i[lane_of(LANES, PIVOT[j])]);
    end
    pivot_top = leading_one(pivot_raw);
    pivot_shift = 8'(pivot_top) - 8'sd14;
    if (!pivot_shift[0]) begin
      pivot_shift = pivot_shift + 8'sd1;
    end
  end

  always_comb begin
    if (pivot_held[39] || pivot_held == '0) begin
      pivot_mantissa = '0;
    end else if (pivot_shift_held >= 0) begin
      pivot_mantissa = 16'(pivot_held >>> pivot_shift_held);
    end else begin
      pivot_mantissa = 16'(pivot_held <<< (-pivot_shift_held));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot_held <= '0;
      pivot_shift_held <= '0;
      pivot_shift_now <= 1'b0;
      dm <= '0;
      pivot_exponent <= '0;
      seed <= '0;
    end else begin
      pivot_shift_now <= |pivot_hit;
      if ((state == READY) || (|pivot_hit)) begin
        pivot_held <= pivot_raw;
        pivot_shift_held <= pivot_shift;
      end
      if (state == READY) begin
        pivot_exponent[0] <= (8'sd15 - pivot_shift) >>> 1;
      end
      for (int j = 0; j < 3; j++) begin
        if (pivot_hit[j]) begin
          pivot_exponent[j + 1] <= (8'sd15 - pivot_shift) >>> 1;
        end
      end
      if (program_start || pivot_shift_now) begin
        dm <= pivot_mantissa;
        seed <= rsqrt_seed(pivot_mantissa[14:9]);
      end
    end
  end

  // DIAGONAL OF W
  // rm and its shift are captured as the lane extracts it, and the rounding
  // takes the next cycle. The rm values leave the lanes in different cycles,
  // so one shifter serves all four.
  logic              rm_ready;
  logic [1:0]        rm_index;
  logic [15:0]       rm_value;
  logic signed [7:0] rm_shift;
  logic [3:0][15:0]  w_diagonal;
  logic [18:0]       rm_incremented;

  lane_adder #(.WIDTH (19)) u_rm_round (
    .left (round_field(40'($signed(rm_value)), rm_shift)), .right ('0), .carry_in (1'b1), .sum (rm_incremented)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rm_ready <= 1'b0;
      rm_index <= '0;
      rm_value <= '0;
      rm_shift <= '0;
      w_diagonal <= '0;
    end else begin
      rm_ready <= 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (write[TARGET[4 + j]]) begin
          rm_ready <= 1'b1;
          rm_index <= 2'(j);
          rm_value <= result[lane_of(LANES, TARGET[4 + j])][31:16];
          rm_shift <= 8'sd3 - $signed(pivot_exponent[j]);
        end
      end
      if (rm_ready) begin
        w_diagonal[rm_index] <= round_saturate(40'($signed(rm_value)), rm_shift, rm_incremented);
      end
    end
  end

  // TRACE AND DIAGONAL OF THE INVERSE
  // The four diagonal sums leave the lanes in different cycles. Each is
  // stored as it arrives and added to the trace in the next cycle. After the
  // program each sum is rounded in place with the exponent of the trace, in
  // two steps: the shifted field and its overflow, then the increment and
  // saturation.
  logic [3:0]            diagonal_hit;
  logic [1:0]            diagonal_index;
  logic                  diagonal_pending;
  logic [1:0]            pending_index;
  logic [3:0][39:0]      diagonal_raw;
  logic signed [41:0]    trace;
  logic [2:0]            diagonal_count;
  logic signed [7:0]     trace_exponent;
  logic                  rounding;
  logic [1:0]            round_index;
  logic                  round_pending;
  logic [1:0]            round_target;
  logic [18:0]           round_field_held;
  logic                  round_overflow;
  logic                  round_sign;

  logic [41:0]           trace_sum;
  logic [18:0]           diagonal_incremented;

  lane_adder #(.WIDTH (19)) u_diagonal_round (
    .left (round_field_held), .right ('0), .carry_in (1'b1), .sum (diagonal_incremented)
  );

  lane_adder #(.WIDTH (42)) u_trace (
    .left (trace), .right (42'($signed(diagonal_raw[pending_index]))), .carry_in (1'b0), .sum (trace_sum)
  );

  always_comb begin
    diagonal_index = '0;
    for (int j = 0; j < 4; j++) begin
      if (diagonal_hit[j]) begin
        diagonal_index = 2'(j);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diagonal_hit <= '0;
      diagonal_pending <= 1'b0;
      pending_index <= '0;
      diagonal_raw <= '0;
      trace <= '0;
      diagonal_count <= '0;
      trace_exponent <= '0;
      round_pending <= 1'b0;
      round_target <= '0;
      round_field_held <= '0;
      round_overflow <= 1'b0;
      round_sign <= 1'b0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        diagonal_hit[j] <= write[DIAGONAL[j]];
        if (diagonal_hit[j]) begin
          diagonal_raw[j] <= raw_i[lane_of(LANES, DIAGONAL[j])];
        end
      end
      diagonal_pending <= |diagonal_hit;
      pending_index <= diagonal_index;
      if (program_start) begin
        trace <= '0;
        diagonal_count <= '0;
      end else begin
        if (diagonal_pending) begin
          trace <= trace_sum;
          diagonal_count <= diagonal_count + 3'd1;
        end
        if (diagonal_count == 3'd4) begin
          trace_exponent <= 8'(leading_one(trace[39:0])) - 8'sd14;
          diagonal_count <= 3'd5;
        end
      end

      // rounding, first step
      round_pending <= rounding;
      round_target <= round_index;
      round_field_held <= round_field(diagonal_raw[round_index], trace_exponent);
      round_overflow <= round_overflows(diagonal_raw[round_index], trace_exponent);
      round_sign <= diagonal_raw[round_index][39];

      // second step
      for (int j = 0; j < 4; j++) begin
        if (round_pending && round_target == 2'(j)) begin
          diagonal_raw[j][15:0] <= round_finish(round_overflow, round_sign, diagonal_incremented);
        end
      end
    end
  end

  // OPERANDS AND EXPONENTS
  always_comb begin
    operand = '0;
    for (int n = 0; n < 10; n++) begin
      operand[A_SOURCE[n]] = a_value[n];
    end
    for (int n = 0; n < NAMES; n++) begin
      operand[SOURCE[n]] = value[n];
    end
    for (int j = 0; j < 4; j++) begin
      operand[DM_SOURCE[j]] = {dm, 16'd0};
      operand[RS_SOURCE[j]] = {seed[31:16], 16'd0};
      operand[Q_SOURCE[j]] = {seed[15:0], 16'd0};
      operand[W_DIAGONAL[j]] = {w_diagonal[j], 16'd0};
    end
    for (int j = 0; j < 4; j++) begin
      exponent[j] = pivot_exponent[j];
    end
    exponent[4] = trace_exponent;
  end

  // OUTPUT WORDS
  logic [63:0] inverse_word;
  logic [2:0]  word_count;
  logic        inv_enable;
  logic        inv_write;
  logic [8:0]  inv_address;
  logic [63:0] inv_read;
  logic [1:0]  fetch_pipe;
  logic [1:0][2:0] fetch_word;
  logic signed [7:0] scale;

  assign rounding = (state == ROUND) & ~word_count[2];
  assign round_index = word_count[1:0];

  assign scale = trace_exponent - 8'($signed({1'b0, cov_exponent}));

  always_comb begin
    case (word_count)
      3'd0: inverse_word = {diagonal_raw[3][15:0], diagonal_raw[2][15:0], diagonal_raw[1][15:0],
                            diagonal_raw[0][15:0]};
      3'd1: inverse_word = {value[30][15:0], value[30][31:16], value[29][15:0], value[29][31:16]};
      3'd2: inverse_word = {value[32][15:0], value[32][31:16], value[31][15:0], value[31][31:16]};
      3'd3: inverse_word = {value[34][15:0], value[34][31:16], value[33][15:0], value[33][31:16]};
      default: inverse_word = {52'd0, mask, scale};
    endcase
  end

  always_comb begin
    inv_enable = 1'b0;
    inv_write = 1'b0;
    inv_address = (word_count == 3'd4) ? 9'(384 + target) : {target, word_count[1:0]};
    if (state == STORE) begin
      inv_enable = 1'b1;
      inv_write = 1'b1;
    end else if (state == FETCH && word_count < 3'd5) begin
      inv_enable = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      target <= '0;
      mask <= '0;
      diagonal_loading <= '0;
      count <= '0;
      run <= 1'b0;
      step <= '0;
      program_start <= 1'b0;
      load_request <= 1'b0;
      load_subband <= '0;
      word_count <= '0;
      fetch_pipe <= '0;
      fetch_word <= '0;
      bank_select <= '0;
      bank_data <= '0;
    end else begin
      load_request <= 1'b0;
      program_start <= 1'b0;
      bank_select <= '0;
      fetch_pipe <= {fetch_pipe[0], 1'b0};
      fetch_word <= {fetch_word[0], 3'd0};
      case (state)
        IDLE: begin
          if (start) begin
            target <= start_subband;
            mask <= start_mask;
            diagonal_loading <= cfg_loading[15:1];
            load_request <= 1'b1;
            load_subband <= start_subband;
            count <= '0;
            state <= LOAD;
          end
        end
        LOAD: begin
          if (load_valid) begin
            count <= count + 3'd1;
            if (count == 3'd4) begin
              state <= READY;
            end
          end
        end
        READY: begin
          if (advance) begin
            run <= 1'b1;
            step <= '0;
            program_start <= 1'b1;
            state <= RUN;
          end
        end
        RUN: begin
          if (advance) begin
            step <= step + 6'd1;
            if (step == 6'(STEPS - 1)) begin
              run <= 1'b0;
              word_count <= '0;
              state <= ROUND;
            end
          end
        end
        ROUND: begin
          word_count <= word_count + 3'd1;
          if (word_count == 3'd4) begin
            word_count <= '0;
            state <= STORE;
          end
        end
        STORE: begin
          word_count <= word_count + 3'd1;
          if (word_count == 3'd4) begin
            word_count <= '0;
            state <= FETCH;
          end
        end
        FETCH: begin
          if (word_count < 3'd5) begin
            word_count <= word_count + 3'd1;
            fetch_pipe[0] <= 1'b1;
            fetch_word[0] <= word_count;
          end
          if (fetch_pipe[1]) begin
            for (int h = 0; h < 2; h++) begin
              for (int w = 0; w < 5; w++) begin
                bank_select[h][w] <= (target[0] == 1'(h)) && (fetch_word[1] == 3'(w));
              end
            end
            bank_data <= inv_read;
            if (fetch_word[1] == 3'd4) begin
              state <= IDLE;
            end
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // INV MACRO
  sram_1p_512x64 u_inv (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .enable     (inv_enable),
    .write      (inv_write),
    .address    (inv_address),
    .write_data (inverse_word),
    .read_data  (inv_read),
    .bist       (bist),
    .bist_fail  (bist_fail)
  );

endmodule
