// MMSE combining with a double-buffered inverse bank, reciprocal, QPSK slicer and reliability.
module combiner
  import lane_microcode_pkg::*;
#(
  parameter int LANES  = 3,
  parameter int STAGES = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [3:0]                   slot_ahead,       // interval count two cycles ahead
  input  logic [3:0]                   phase,
  input  logic [1:0][4:0]              bank_select,      // inverse of one subband, five words per half
  input  logic [63:0]                  bank_data,
  output logic [1:0][3:0]              bank_mask,
  output logic [1:0][7:0]              bank_scale,
  input  logic [STAGES-1:0]            stage_valid,
  input  logic [STAGES-1:0]            stage_first,
  input  logic [STAGES-1:0][6:0]       stage_symbol,
  input  logic [STAGES-1:0]            stage_prs,
  input  logic [STAGES-1:0][10:0]      stage_carrier,
  input  logic [STAGES-1:0][9:0]       stage_half,       // stage_carrier[][4], one copy per bank value
  input  logic [STAGES-1:0]            stage_erased,
  input  logic [STAGES-1:0][7:0]       stage_scale,
  input  logic [STAGES-1:0][1:0]       stage_phase,
  input  logic [LANES-1:0][31:0]       result,
  input  logic [DESTINATIONS-1:0]      write,
  input  logic [LANES-1:0][39:0]       raw_i,
  output logic [STAGES-1:0][9:0][31:0] bank,
  output logic [3:0][STAGES-1:0][31:0] u,
  output logic [STAGES-1:0][31:0]      zn,
  output logic [STAGES-1:0][31:0]      gm,
  output logic [STAGES-1:0][31:0]      r0,
  output logic [STAGES-1:0][31:0]      a,
  output logic [STAGES-1:0][31:0]      t,
  output logic [STAGES-1:0][31:0]      s,
  output logic [STAGES-1:0][7:0]       eg,
  output logic                         out_valid,
  output logic [29:0]                  out_word
);

  localparam int II = kariba_pkg::slot_interval(LANES);
  localparam int NORM_AGE = age_g_x(LANES) + 1;
  localparam int SEED_AGE = NORM_AGE + 1;
  localparam int SLICE_AGE = age_y_x(LANES) + 1;
  localparam int NORM_STAGE = NORM_AGE / II;
  localparam int SLICE_STAGE = SLICE_AGE / II;

  function automatic logic [15:0] reciprocal_seed(input logic [5:0] index);
    case (index)
      6'd0: return 16'd32514;
      6'd1: return 16'd32018;
      6'd2: return 16'd31536;
      6'd3: return 16'd31069;
      6'd4: return 16'd30615;
      6'd5: return 16'd30175;
      6'd6: return 16'd29747;
      6'd7: return 16'd29331;
      6'd8: return 16'd28926;
      6'd9: return 16'd28533;
      6'd10: return 16'd28150;
      6'd11: return 16'd27777;
      6'd12: return 16'd27414;
      6'd13: return 16'd27060;
      6'd14: return 16'd26715;
      6'd15: return 16'd26379;
      6'd16: return 16'd26052;
      6'd17: return 16'd25732;
      6'd18: return 16'd25420;
      6'd19: return 16'd25116;
      6'd20: return 16'd24818;
      6'd21: return 16'd24528;
      6'd22: return 16'd24245;
      6'd23: return 16'd23967;
      6'd24: return 16'd23697;
      6'd25: return 16'd23432;
      6'd26: return 16'd23173;
      6'd27: return 16'd22920;
      6'd28: return 16'd22672;
      6'd29: return 16'd22429;
      6'd30: return 16'd22192;
      6'd31: return 16'd21960;
      6'd32: return 16'd21732;
      6'd33: return 16'd21509;
      6'd34: return 16'd21291;
      6'd35: return 16'd21077;
      6'd36: return 16'd20867;
      6'd37: return 16'd20662;
      6'd38: return 16'd20460;
      6'd39: return 16'd20262;
      6'd40: return 16'd20068;
      6'd41: return 16'd19878;
      6'd42: return 16'd19692;
      6'd43: return 16'd19508;
      6'd44: return 16'd19329;
      6'd45: return 16'd19152;
      6'd46: return 16'd18979;
      6'd47: return 16'd18809;
      6'd48: return 16'd18641;
      6'd49: return 16'd18477;
      6'd50: return 16'd18316;
      6'd51: return 16'd18157;
      6'd52: return 16'd18001;
      6'd53: return 16'd17848;
      6'd54: return 16'd17697;
      6'd55: return 16'd17549;
      6'd56: return 16'd17404;
      6'd57: return 16'd17261;
      6'd58: return 16'd17120;
      6'd59: return 16'd16981;
      6'd60: return 16'd16845;
      6'd61: return 16'd16710;
      6'd62: return 16'd16578;
      6'd63: return 16'd16448;      default: return 16'd0;
    endcase
  endfunction

  // INVERSE BANK
  // Half b mod 2 holds subband b; the other half is loaded while b is combined.
  logic [1:0][15:0][15:0] values;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      values <= '0;
      bank_mask <= '0;
      bank_scale <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (bank_select[h][4]) begin
          bank_scale[h] <= bank_data[7:0];
          bank_mask[h] <= bank_data[11:8];
        end
        for (int w = 0; w < 4; w++) begin
          if (bank_select[h][w]) begin
            for (int v = 0; v < 4; v++) begin
              values[h][4*w + v] <= bank_data[16*v +: 16];
            end
          end
        end
      end
    end
  end

  // values 0..3 are the real diagonal, then (0,1) (0,2) (0,3) (1,2) (1,3) (2,3) as I, Q
  for (genvar st = 0; st < STAGES; st++) begin : g_bank
    logic [9:0] half;
    assign half = stage_half[st];
    assign bank[st][0] = {values[half[0]][0], 16'd0};
    assign bank[st][1] = {values[half[1]][4], values[half[1]][5]};
    assign bank[st][2] = {values[half[2]][6], values[half[2]][7]};
    assign bank[st][3] = {values[half[3]][8], values[half[3]][9]};
    assign bank[st][4] = {values[half[4]][1], 16'd0};
    assign bank[st][5] = {values[half[5]][10], values[half[5]][11]};
    assign bank[st][6] = {values[half[6]][12], values[half[6]][13]};
    assign bank[st][7] = {values[half[7]][2], 16'd0};
    assign bank[st][8] = {values[half[8]][14], values[half[8]][15]};
    assign bank[st][9] = {values[half[9]][3], 16'd0};
  end

  // LANE RESULTS
  for (genvar b = 0; b < 4; b++) begin : g_u
    lane_register #(
      .LANES (LANES), .STAGES (STAGES), .COPIES (copies_u(LANES)),
      .TARGET0 (dst_u(b, 0)), .TARGET1 (dst_u(b, 1)), .TARGET2 (dst_u(b, 2)), .TARGET3 (dst_u(b, 3))
    ) u_u (
      .clk (clk), .rst_n (rst_n), .slot_ahead (slot_ahead),
      .result (result), .write (write), .value (u[b])
    );
  end

  lane_register #(
    .LANES (LANES), .STAGES (STAGES), .COPIES (copies_zn(LANES)),
    .TARGET0 (dst_zn(0)), .TARGET1 (dst_zn(1)), .TARGET2 (dst_zn(2)), .TARGET3 (dst_zn(3))
  ) u_zn (
    .clk (clk), .rst_n (rst_n), .slot_ahead (slot_ahead),
    .result (result), .write (write), .value (zn)
  );

  lane_register #(
    .LANES (LANES), .STAGES (STAGES), .COPIES (copies_a(LANES)),
    .TARGET0 (dst_a(0)), .TARGET1 (dst_a(1)), .TARGET2 (dst_a(2)), .TARGET3 (dst_a(3))
  ) u_a (
    .clk (clk), .rst_n (rst_n), .slot_ahead (slot_ahead),
    .result (result), .write (write), .value (a)
  );

  lane_register #(
    .LANES (LANES), .STAGES (STAGES), .COPIES (copies_t(LANES)),
    .TARGET0 (dst_t(0)), .TARGET1 (dst_t(1)), .TARGET2 (dst_t(2)), .TARGET3 (dst_t(3))
  ) u_t (
    .clk (clk), .rst_n (rst_n), .slot_ahead (slot_ahead),
    .result (result), .write (write), .value (t)
  );

  logic [STAGES-1:0][31:0] y;

  lane_register #(
    .LANES (LANES), .STAGES (STAGES), .COPIES (copies_y(LANES)),
    .TARGET0 (dst_y(0)), .TARGET1 (dst_y(1)), .TARGET2 (dst_y(2)), .TARGET3 (dst_y(3))
  ) u_y (
    .clk (clk), .rst_n (rst_n), .slot_ahead (slot_ahead),
    .result (result), .write (write), .value (y)
  );

  // PHASE STROBES
  // Registered a cycle ahead and kept, so no wide phase decode is shared
  // with the other units.
  logic norm_now;
  logic seed_now;
  logic slice_now;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_now <= 1'(NORM_AGE % II == 0);
      seed_now <= 1'(SEED_AGE % II == 0);
      slice_now <= 1'(SLICE_AGE % II == 0);
    end else begin
      norm_now <= (phase == 4'((NORM_AGE + II - 1) % II));
      seed_now <= (phase == 4'((SEED_AGE + II - 1) % II));
      slice_now <= (phase == 4'((SLICE_AGE + II - 1) % II));
    end
  end

  // NORMALISER OF G
  // The leading one and eg are found in the cycle after the extract, the
  // mantissa shift and the seed lookup in the next one, so gm and r0 are
  // written together.
  logic [LANES-1:0]   g_hit;
  logic signed [39:0] g_raw;
  logic [5:0]         g_top;
  logic signed [7:0]  g_shift;
  logic signed [39:0] g_held;
  logic signed [7:0]  g_shift_held;
  logic [15:0]        g_mantissa;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g_hit <= '0;
    end else begin
      g_hit <= '0;
      for (int st = 0; st < STAGES; st++) begin
        if (write[dst_g(st)]) begin
          g_hit[lane_of(LANES, dst_g(st))] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    g_raw = '0;
    for (int l = 0; l < LANES; l++) begin
      g_raw = g_raw | ({40{g_hit[l]}} & raw_i[l]);
    end
  end

  always_comb begin
    g_top = '0;
    for (int bit_index = 0; bit_index < 39; bit_index++) begin
      if (g_raw[bit_index]) begin
        g_top = 6'(bit_index);
      end
    end
    if (g_raw[39]) begin
      g_top = '0;
    end
  end

  assign g_shift = 8'(g_top) - 8'sd14;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g_held <= '0;
      g_shift_held <= '0;
    end else if (norm_now) begin
      g_held <= g_raw;
      g_shift_held <= g_shift;
    end
  end

  assign g_mantissa = (g_held[39] || g_held == '0) ? 16'd0
                    : (g_shift_held >= 0) ? 16'(g_held >>> g_shift_held) : 16'(g_held <<< (-g_shift_held));

  logic [STAGES-1:0][15:0] gm_value;
  logic [STAGES-1:0][15:0] r0_value;
  logic [STAGES-1:0][31:0] s_value;

  stage_register #(.WIDTH(16), .STAGES(STAGES), .COPIES(copies_gm(LANES))) u_gm (
    .clk (clk), .rst_n (rst_n), .slot_ahead (slot_ahead),
    .write (seed_now), .write_stage (2'((SEED_AGE + 1) / II)),
    .data (g_mantissa), .value (gm_value)
  );

  stage_register #(.WIDTH(8), .STAGES(STAGES), .COPIES(copies_eg(LANES))) u_eg (
    .clk (clk), .rst_n (rst_n), .slot_ahead (slot_ahead),
    .write (norm_now), .write_stage (2'((NORM_AGE + 1) / II)),
    .data (g_shift), .value (eg)
  );

  stage_register #(.WIDTH(16), .STAGES(STAGES), .COPIES(copies_r0(LANES))) u_r0 (
    .clk (clk), .rst_n (rst_n), .slot_ahead (slot_ahead),
    .write (seed_now), .write_stage (2'((SEED_AGE + 1) / II)),
    .data (reciprocal_seed(g_mantissa[13:8])), .value (r0_value)
  );

  for (genvar st = 0; st < STAGES; st++) begin : g_real
    assign gm[st] = {gm_value[st], 16'd0};
    assign r0[st] = {r0_value[st], 16'd0};
  end

  // SLICER
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic [31:0]        decision;
  logic [31:0]        reference;

  assign y_i = y[SLICE_STAGE][31:16];
  assign y_q = y[SLICE_STAGE][15:0];

  always_comb begin
    case (stage_phase[SLICE_STAGE])
      2'd1: reference = {16'd0, 16'd16384};
      2'd2: reference = {-16'sd16384, 16'd0};
      2'd3: reference = {16'd0, -16'sd16384};
      default: reference = {16'd16384, 16'd0};
    endcase
    if (stage_prs[SLICE_STAGE]) begin
      decision = reference;
    end else if (stage_symbol[SLICE_STAGE][0]) begin
      if ((y_i < 0 ? -y_i : y_i) >= (y_q < 0 ? -y_q : y_q)) begin
        decision = (y_i >= 0) ? {16'd16384, 16'd0} : {-16'sd16384, 16'd0};
      end else begin
        decision = (y_q >= 0) ? {16'd0, 16'd16384} : {16'd0, -16'sd16384};
      end
    end else begin
      decision = {(y_i >= 0) ? 16'sd11585 : -16'sd11585, (y_q >= 0) ? 16'sd11585 : -16'sd11585};
    end
  end

  stage_register #(.WIDTH(32), .STAGES(STAGES), .COPIES(copies_s(LANES))) u_s (
    .clk (clk), .rst_n (rst_n), .slot_ahead (slot_ahead),
    .write (slice_now), .write_stage (2'((SLICE_AGE + 1) / II)),
    .data (decision), .value (s_value)
  );

  assign s = s_value;

  // RELIABILITY AND OUTPUT
  // reliability = 2 log2(g) in the true scale, from the exponents of g and the bank
  logic signed [9:0] level;
  logic signed [9:0] twice;
  logic [3:0]        reliability;

  assign level = 10'($signed(eg[SLICE_STAGE])) + 10'($signed(stage_scale[SLICE_STAGE])) - 10'sd12;
  assign twice = (level <<< 1) + 10'(gm_value[SLICE_STAGE][13]);

  always_comb begin
    if (stage_erased[SLICE_STAGE] || twice < 0) begin
      reliability = 4'd0;
    end else if (twice > 10'sd15) begin
      reliability = 4'd15;
    end else begin
      reliability = 4'(twice);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_word <= '0;
    end else begin
      out_valid <= slice_now & stage_valid[SLICE_STAGE] & ~stage_first[SLICE_STAGE];
      out_word <= {y_i[11:0], y_q[11:0], reliability, stage_carrier[SLICE_STAGE] == 11'd0,
                   stage_prs[SLICE_STAGE]};
    end
  end

endmodule
