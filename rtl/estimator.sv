// Carrier operands, least-squares estimate and residual prediction on the PRS, and decision-directed tracking.
module estimator
  import lane_microcode_pkg::*;
#(
  parameter int LANES  = 3,
  parameter int STAGES = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [3:0]                   slot_ahead,       // interval count two cycles ahead
  input  logic [3:0]                   phase,
  input  logic                         carrier_valid,
  input  logic [47:0]                  carrier_i,
  input  logic [47:0]                  carrier_q,
  input  logic [127:0]                 read_estimate,
  input  logic                         valid,            // stage 0
  input  logic [3:0]                   combine,          // stage 0, from age 3
  input  logic [3:0]                   active,           // stage 0
  input  logic                         prs,              // stage 0
  input  logic [1:0]                   prs_phase,        // stage 0, from age 3
  input  logic                         predict,          // stage 0, carrier 2 or later
  input  logic [3:0]                   track_active,     // stage of the write-back
  input  logic [3:0]                   track_estimate,
  input  logic                         track_prs,
  input  logic                         track_hold,       // estimates only or erased
  input  logic [1:0]                   track_phase,
  input  logic [3:0]                   cfg_track_shift,
  input  logic [LANES-1:0][31:0]       result,
  input  logic [DESTINATIONS-1:0]      write,
  output logic [3:0][STAGES-1:0][31:0] x,
  output logic [3:0][STAGES-1:0][31:0] hc,
  output logic [3:0][STAGES-1:0][31:0] h,                // stored estimate, residual reference of an active branch on a PRS
  output logic [3:0][STAGES-1:0][31:0] e,
  output logic [127:0]                 write_estimate
);

  localparam int II = kariba_pkg::slot_interval(LANES);
  localparam int WRITEBACK = age_writeback(LANES);
  localparam int TRACK_AGE = WRITEBACK - 1;
  localparam int TRACK_STAGE = TRACK_AGE / II;

  function automatic logic [31:0] rotate_back(input logic [31:0] value, input logic [1:0] quarter);
    logic [15:0] vi;
    logic [15:0] vq;
    vi = value[31:16];
    vq = value[15:0];
    case (quarter)
      2'd1: return {vq, -vi};
      2'd2: return {-vi, -vq};
      2'd3: return {-vq, vi};
      default: return value;
    endcase
  endfunction

  // round_shift(2 e, n) = (e >>> (n - 1)) + e[n - 2], so the rounding bit
  // enters the estimate adder as its carry and no adder sits before the shift.
  // The shift comes from a one-hot copy of n, so each bit is an AND-OR.
  function automatic logic signed [17:0] step_shift(input logic [15:0] residual, input logic [15:0] select);
    logic signed [17:0] widened;
    logic signed [17:0] term;
    logic [17:0]        shifted;
    widened = 18'($signed(residual));
    shifted = {18{select[0]}} & 18'(widened <<< 1);
    for (int n = 1; n < 16; n++) begin
      term = widened >>> (n - 1);
      shifted = shifted | ({18{select[n]}} & term);
    end
    return $signed(shifted);
  endfunction

  function automatic logic step_carry(input logic [15:0] residual, input logic [15:0] select);
    logic carry;
    carry = 1'b0;
    for (int n = 2; n < 16; n++) begin
      carry = carry | (select[n] & residual[n - 2]);
    end
    return carry;
  endfunction

  function automatic logic [15:0] clip16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7FFF;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // CARRIER SAMPLES
  logic [3:0][31:0] h_stored;

  for (genvar b = 0; b < 4; b++) begin : g_branch
    logic [STAGES-1:0][23:0] sample;
    logic [31:0] least_squares;
    logic [31:0] hc_new;
    logic [31:0] h_new;
    logic        load_now;                          // phase 4
    logic        track_now;                         // phase of the tracking register

    // Phase strobes of this branch, registered a cycle ahead and kept, so no
    // wide phase decode is shared with the other branches and units.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        load_now <= 1'b0;
        track_now <= 1'(TRACK_AGE % II == 0);
      end else begin
        load_now <= (phase == 4'd3);
        track_now <= (phase == 4'((TRACK_AGE + II - 1) % II));
      end
    end

    // x keeps its 12 received bits of I and Q
    stage_register #(.WIDTH(24), .STAGES(STAGES), .COPIES(copies_x(LANES))) u_x (
      .clk (clk), .rst_n (rst_n), .slot_ahead (slot_ahead),
      .write (carrier_valid), .write_stage (2'd0),
      .data ({carrier_i[12*b +: 12], carrier_q[12*b +: 12]}), .value (sample)
    );

    for (genvar st = 0; st < STAGES; st++) begin : g_stage
      assign x[b][st] = {sample[st][23], sample[st][23:12], 3'b000, sample[st][11], sample[st][11:0], 3'b000};
    end

    // LS estimate x conj(p) is a quarter-turn rotation
    assign least_squares = rotate_back(x[b][0], prs_phase);
    assign hc_new = combine[b] ? (prs ? least_squares : read_estimate[32*b +: 32]) : 32'd0;

    stage_register #(.WIDTH(32), .STAGES(STAGES), .COPIES(copies_hc(LANES))) u_hc (
      .clk (clk), .rst_n (rst_n), .slot_ahead (slot_ahead),
      .write (load_now), .write_stage (2'd0), .data (hc_new), .value (hc[b])
    );

    // PRS PREDICTION
    // LS estimates of the two PRS carriers before this one. Only the upper
    // 13 bits of I and Q are kept, because x conj(p) has three zero low bits.
    logic [25:0] previous;
    logic [25:0] earlier;
    logic [13:0] predicted_i;
    logic [13:0] predicted_q;
    logic [31:0] predicted;
    logic [31:0] reference;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        previous <= '0;
        earlier <= '0;
      end else if (load_now && valid && prs) begin
        previous <= {least_squares[31:19], least_squares[15:3]};
        earlier <= previous;
      end
    end

    // 2 L(k-1) - L(k-2)
    lane_adder #(.WIDTH (14)) u_predict_i (
      .left ({previous[25:13], 1'b0}), .right (~{earlier[25], earlier[25:13]}),
      .carry_in (1'b1), .sum (predicted_i)
    );

    lane_adder #(.WIDTH (14)) u_predict_q (
      .left ({previous[12:0], 1'b0}), .right (~{earlier[12], earlier[12:0]}),
      .carry_in (1'b1), .sum (predicted_q)
    );
    assign predicted = {clip16(18'($signed({predicted_i, 3'b000}))),
                        clip16(18'($signed({predicted_q, 3'b000})))};

    // The estimate of the residual, masked by the active branches where it
    // is an operand. On a PRS an active branch takes the prediction from
    // the two carriers before it, and carriers 0 and 1 their own LS estimate,
    // which leaves them a zero residual. The tracking still writes x conj(p)
    // then, because every active branch of a PRS is also an estimate branch.
    assign reference = predict ? predicted : least_squares;
    assign h_new = (prs && active[b]) ? reference : read_estimate[32*b +: 32];

    stage_register #(.WIDTH(32), .STAGES(STAGES), .COPIES(copies_h(LANES))) u_h (
      .clk (clk), .rst_n (rst_n), .slot_ahead (slot_ahead),
      .write (load_now), .write_stage (2'd0), .data (h_new), .value (h[b])
    );
    assign h_stored[b] = h[b][TRACK_STAGE];

    // RESIDUAL
    lane_register #(
      .LANES (LANES), .STAGES (STAGES), .COPIES (copies_e(LANES)),
      .TARGET0 (dst_e(b, 0)), .TARGET1 (dst_e(b, 1)), .TARGET2 (dst_e(b, 2)), .TARGET3 (dst_e(b, 3))
    ) u_e (
      .clk (clk), .rst_n (rst_n), .slot_ahead (slot_ahead),
      .result (result), .write (write), .value (e[b])
    );

    // TRACKING
    // h + 2e 2^-n with rounding, or the LS value on a PRS.
    // Each branch decodes its own copy of n, kept apart from the others,
    // because merged copies would load one flop with the shifters of all
    // four branches.
    logic [15:0]        track_select;   // one-hot n
    logic signed [17:0] step_i;
    logic signed [17:0] step_q;
    logic signed [17:0] sum_i;
    logic signed [17:0] sum_q;
    logic [31:0]        track_value;
    logic [31:0]        tracked;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        track_select <= '0;
      end else begin
        track_select <= 16'd1 << cfg_track_shift;
      end
    end

    assign step_i = step_shift(e[b][TRACK_STAGE][31:16], track_select);
    assign step_q = step_shift(e[b][TRACK_STAGE][15:0], track_select);

    lane_adder #(.WIDTH (18)) u_track_i (
      .left (18'($signed(h_stored[b][31:16]))), .right (step_i),
      .carry_in (step_carry(e[b][TRACK_STAGE][31:16], track_select)), .sum (sum_i)
    );

    lane_adder #(.WIDTH (18)) u_track_q (
      .left (18'($signed(h_stored[b][15:0]))), .right (step_q),
      .carry_in (step_carry(e[b][TRACK_STAGE][15:0], track_select)), .sum (sum_q)
    );
    assign tracked = {clip16(sum_i), clip16(sum_q)};

    always_comb begin
      track_value = h_stored[b];
      if (track_prs) begin
        if (track_estimate[b]) begin
          track_value = rotate_back(x[b][TRACK_STAGE], track_phase);
        end
      end else if (track_active[b] && !track_hold) begin
        track_value = tracked;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_estimate[32*b +: 32] <= '0;
      end else if (track_now) begin
        write_estimate[32*b +: 32] <= track_value;
      end
    end
  end

endmodule
