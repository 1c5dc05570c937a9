// Combining datapath: slot schedule, estimates, covariance, inverse and MMSE combiner on shared lanes.
module carrier_pipeline
  import lane_microcode_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  output logic                  slot_open,
  input  logic                  carrier_valid,
  input  logic [47:0]           carrier_i,
  input  logic [47:0]           carrier_q,
  input  logic [3:0]            branch_active,
  input  logic [3:0]            branch_estimate,
  input  logic [10:0]           carrier_index,
  input  logic [6:0]            symbol_index,
  input  logic                  estimates_only,
  output logic                  out_valid,
  output logic [29:0]           out_word,
  input  logic [3:0]            cfg_track_shift,
  input  logic [3:0]            cfg_cov_shift,
  input  logic [15:0]           cfg_loading,
  input  kariba_pkg::bist_bus_t bist,
  output logic [7:0]            bist_fail
);

  localparam int II = kariba_pkg::slot_interval(LANES);
  localparam int STAGES = stages(LANES);
  localparam int WRITEBACK = age_writeback(LANES);
  localparam int TRACK_STAGE = (WRITEBACK - 1) / II;

  // SLOT COUNTER
  // advance, slot_open and slot_next are registered one cycle ahead of the
  // phase they decode, because they reach every carrier register.
  logic [3:0] phase;
  logic       advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      advance <= 1'b0;
      slot_open <= 1'b1;
    end else begin
      phase <= advance ? 4'd0 : phase + 4'd1;
      advance <= (phase == 4'(II - 2));
      slot_open <= advance;
    end
  end

  // INTERVAL COUNT
  // Modulo 12, so every carrier register with one to four copies can rotate
  // on it. The carrier registers decode their copy from slot_ahead, the count
  // two cycles ahead, into flops of their own.
  logic [3:0] slot_next;
  logic [3:0] slot_ahead;

  assign slot_ahead = (phase != 4'(II - 2)) ? slot_next : (slot_next == 4'd11) ? 4'd0 : slot_next + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_next <= '0;
    end else begin
      slot_next <= slot_ahead;
    end
  end

  // CARRIER CONTEXT BY STAGE
  // context_now marks phase 3, when the PRS phase and the bank of the new
  // carrier are taken. It is registered a cycle ahead and kept, as are the
  // other phase strobes, so no wide phase decode is shared between units.
  logic context_now;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_now <= 1'b0;
    end else begin
      context_now <= (phase == 4'd2);
    end
  end

  logic [STAGES-1:0]       stage_valid;
  logic [STAGES-1:0]       stage_first;
  logic [STAGES-1:0][6:0]  stage_symbol;
  logic [STAGES-1:0]       stage_prs;
  logic [STAGES-1:0][10:0] stage_carrier;
  logic [STAGES-1:0][3:0]  stage_active;
  logic [STAGES-1:0][3:0]  stage_estimate;
  logic [STAGES-1:0][1:0]  stage_phase;
  logic [STAGES-1:0][3:0]  stage_combine;
  logic [STAGES-1:0]       stage_erased;
  logic [STAGES-1:0][7:0]  stage_scale;
  logic [STAGES-1:0][10:0] stage_location;
  logic [10:0]             read_location;
  logic [1:0]              reference_phase;
  logic [1:0][3:0]         bank_mask;
  logic [1:0][7:0]         bank_scale;
  logic [3:0]              subband_mask;

  prs_table u_prs_table (
    .carrier (stage_carrier[0]),
    .phase   (reference_phase)
  );

  assign subband_mask = bank_mask[stage_carrier[0][4]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_symbol <= '0;
      stage_prs <= '0;
      stage_carrier <= '0;
      stage_active <= '0;
      stage_estimate <= '0;
      stage_phase <= '0;
      stage_combine <= '0;
      stage_erased <= '0;
      stage_scale <= '0;
      stage_location <= '0;
    end else begin
      if (advance) begin
        for (int st = STAGES - 1; st > 0; st--) begin
          stage_valid[st] <= stage_valid[st-1];
          stage_first[st] <= stage_first[st-1];
          stage_symbol[st] <= stage_symbol[st-1];
          stage_prs[st] <= stage_prs[st-1];
          stage_carrier[st] <= stage_carrier[st-1];
          stage_active[st] <= stage_active[st-1];
          stage_estimate[st] <= stage_estimate[st-1];
          stage_phase[st] <= stage_phase[st-1];
          stage_combine[st] <= stage_combine[st-1];
          stage_erased[st] <= stage_erased[st-1];
          stage_scale[st] <= stage_scale[st-1];
          stage_location[st] <= stage_location[st-1];
        end
        stage_valid[0] <= 1'b0;
      end
      if (carrier_valid) begin
        stage_valid[0] <= 1'b1;
        stage_first[0] <= estimates_only;
        stage_symbol[0] <= symbol_index;
        stage_prs[0] <= (symbol_index == 7'd1);
        stage_carrier[0] <= carrier_index;
        stage_active[0] <= branch_active;
        stage_estimate[0] <= branch_estimate;
        stage_location[0] <= read_location;
      end
      // the bank of this subband decides which branches are combined
      if (context_now) begin
        stage_phase[0] <= reference_phase;
        stage_combine[0] <= stage_active[0] & subband_mask;
        stage_erased[0] <= |(subband_mask & ~stage_active[0]);
        stage_scale[0] <= bank_scale[stage_carrier[0][4]];
      end
    end
  end

  // SUBBAND HALF BY STAGE
  // Copies of stage_carrier[][4], one per bank value for the multiplexers in
  // front of the lanes and one per covariance sum for its adder. Each copy
  // is a kept block of its own, because synthesis merges identical flops,
  // even within one block, into one that drives every multiplexer.
  logic [9:0][STAGES-1:0]  bank_half;
  logic [19:0][STAGES-1:0] sum_half_copy;
  logic [STAGES-1:0][9:0]  stage_half;
  logic [STAGES-1:0][19:0] sum_half;

  for (genvar c = 0; c < 30; c++) begin : g_half
    logic [STAGES-1:0] half;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        half <= '0;
      end else begin
        if (advance) begin
          half[STAGES-1:1] <= half[STAGES-2:0];
        end
        if (carrier_valid) begin
          half[0] <= carrier_index[4];
        end
      end
    end

    if (c < 10) begin : g_bank
      assign bank_half[c] = half;
    end else begin : g_sum
      assign sum_half_copy[c - 10] = half;
    end
  end

  always_comb begin
    for (int st = 0; st < STAGES; st++) begin
      for (int c = 0; c < 10; c++) begin
        stage_half[st][c] = bank_half[c][st];
      end
      for (int c = 0; c < 20; c++) begin
        sum_half[st][c] = sum_half_copy[c][st];
      end
    end
  end

  // LANES
  logic [SOURCES-1:0][31:0]        operand;
  logic [EXPONENTS-1:0][7:0]       exponent;
  logic [LANES-1:0][31:0]          result;
  logic [DESTINATIONS-1:0]         write;
  logic [LANES-1:0][39:0]          raw_i;
  logic [LANES-1:0][39:0]          raw_q;
  logic                            run;
  logic [5:0]                      step;

  lane_array #(
    .LANES (LANES)
  ) u_lane_array (
    .clk        (clk),
    .rst_n      (rst_n),
    .phase      (phase),
    .run        (run),
    .step       (step),
    .operand    (operand),
    .exponent   (exponent),
    .result     (result),
    .write      (write),
    .raw_i      (raw_i),
    .raw_q      (raw_q)
  );

  // ESTIMATES
  logic [127:0] read_estimate;
  logic [127:0] write_estimate;
  logic         estimate_write;

  // Registered from the phase before, so the macro strobe and address select
  // leave a flop of their own. The stage cannot advance between the two
  // phases, because the write-back phase is never phase 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_write <= 1'b0;
    end else begin
      estimate_write <= (phase == 4'(WRITEBACK % II - 1)) & stage_valid[WRITEBACK / II];
    end
  end

  estimate_store u_estimate_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .read           (carrier_valid),
    .read_carrier   (carrier_index),
    .read_estimate  (read_estimate),
    .read_location  (read_location),
    .write          (estimate_write),
    .write_location (stage_location[WRITEBACK / II]),
    .write_estimate (write_estimate),
    .bist           (bist),
    .bist_fail      (bist_fail[5:0])
  );

  logic [3:0][STAGES-1:0][31:0] x;
  logic [3:0][STAGES-1:0][31:0] hc;
  logic [3:0][STAGES-1:0][31:0] h;
  logic [3:0][STAGES-1:0][31:0] e;

  estimator #(
    .LANES  (LANES),
    .STAGES (STAGES)
  ) u_estimator (
    .clk             (clk),
    .rst_n           (rst_n),
    .slot_ahead      (slot_ahead),
    .phase           (phase),
    .carrier_valid   (carrier_valid),
    .carrier_i       (carrier_i),
    .carrier_q       (carrier_q),
    .read_estimate   (read_estimate),
    .valid           (stage_valid[0]),
    .combine         (stage_combine[0]),
    .active          (stage_active[0]),
    .prs             (stage_prs[0]),
    .prs_phase       (stage_phase[0]),
    .predict         (stage_carrier[0][10:1] != 10'd0),
    .track_active    (stage_active[TRACK_STAGE]),
    .track_estimate  (stage_estimate[TRACK_STAGE]),
    .track_prs       (stage_prs[TRACK_STAGE]),
    .track_hold      (stage_first[TRACK_STAGE] | stage_erased[TRACK_STAGE]),
    .track_phase     (stage_phase[TRACK_STAGE]),
    .cfg_track_shift (cfg_track_shift),
    .result          (result),
    .write           (write),
    .x               (x),
    .hc              (hc),
    .h               (h),
    .e               (e),
    .write_estimate  (write_estimate)
  );

  // INVERSE
  logic                     inverse_start;
  logic [6:0]               inverse_subband;
  logic                     load_request;
  logic [6:0]               load_subband;
  logic                     load_valid;
  logic [2:0]               load_word;
  logic [63:0]              load_data;
  logic [SOURCES-1:0][31:0] program_operand;
  logic [4:0][7:0]          program_exponent;
  logic [1:0][4:0]          bank_select;
  logic [63:0]              bank_data;

  assign inverse_start = context_now & stage_valid[0] & (stage_carrier[0][3:0] == 4'd0);
  assign inverse_subband = (stage_carrier[0][10:4] == 7'd95) ? 7'd0 : stage_carrier[0][10:4] + 7'd1;

  inverse_unit #(
    .LANES  (LANES),
    .STAGES (STAGES)
  ) u_inverse_unit (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .advance       (advance),
    .start         (inverse_start),
    .start_subband (inverse_subband),
    .start_mask    (stage_active[0]),
    .cfg_loading   (cfg_loading),
    .load_request  (load_request),
    .load_subband  (load_subband),
    .load_valid    (load_valid),
    .load_word     (load_word),
    .load_data     (load_data),
    .run           (run),
    .step          (step),
    .result        (result),
    .write         (write),
    .raw_i         (raw_i),
    .operand       (program_operand),
    .exponent      (program_exponent),
    .bank_select   (bank_select),
    .bank_data     (bank_data),
    .bist          (bist),
    .bist_fail     (bist_fail[7])
  );

  // COVARIANCE
  covariance_unit #(
    .LANES  (LANES),
    .STAGES (STAGES)
  ) u_covariance_unit (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .phase         (phase),
    .stage_valid   (stage_valid),
    .stage_first   (stage_first),
    .stage_erased  (stage_erased),
    .stage_carrier (stage_carrier),
    .stage_half    (sum_half),
    .write         (write),
    .raw_i         (raw_i),
    .raw_q         (raw_q),
    .cfg_cov_shift (cfg_cov_shift),
    .load_request  (load_request),
    .load_subband  (load_subband),
    .load_valid    (load_valid),
    .load_word     (load_word),
    .load_data     (load_data),
    .bist          (bist),
    .bist_fail     (bist_fail[6])
  );

  // COMBINER
  logic [STAGES-1:0][9:0][31:0] bank;
  logic [3:0][STAGES-1:0][31:0] u;
  logic [STAGES-1:0][31:0]      zn;
  logic [STAGES-1:0][31:0]      gm;
  logic [STAGES-1:0][31:0]      r0;
  logic [STAGES-1:0][31:0]      a;
  logic [STAGES-1:0][31:0]      t;
  logic [STAGES-1:0][31:0]      s;
  logic [STAGES-1:0][7:0]       eg;

  combiner #(
    .LANES  (LANES),
    .STAGES (STAGES)
  ) u_combiner (
    .clk           (clk),
    .rst_n         (rst_n),
    .slot_ahead    (slot_ahead),
    .phase         (phase),
    .bank_select   (bank_select),
    .bank_data     (bank_data),
    .bank_mask     (bank_mask),
    .bank_scale    (bank_scale),
    .stage_valid   (stage_valid),
    .stage_first   (stage_first),
    .stage_symbol  (stage_symbol),
    .stage_prs     (stage_prs),
    .stage_carrier (stage_carrier),
    .stage_half    (stage_half),
    .stage_erased  (stage_erased),
    .stage_scale   (stage_scale),
    .stage_phase   (stage_phase),
    .result        (result),
    .write         (write),
    .raw_i         (raw_i),
    .bank          (bank),
    .u             (u),
    .zn            (zn),
    .gm            (gm),
    .r0            (r0),
    .a             (a),
    .t             (t),
    .s             (s),
    .eg            (eg),
    .out_valid     (out_valid),
    .out_word      (out_word)
  );

  // OPERAND BUS
  always_comb begin
    operand = program_operand;
    operand[SRC_ONE] = {16'd16384, 16'd0};
    operand[SRC_C_TWO] = {16'd16384, 16'd0};
    operand[SRC_C_THREE] = {16'd24576, 16'd0};
    for (int st = 0; st < STAGES; st++) begin
      for (int b = 0; b < 4; b++) begin
        operand[src_x(b, st)] = stage_active[st][b] ? x[b][st] : 32'd0;
        operand[src_hc(b, st)] = hc[b][st];
        operand[src_ha(b, st)] = stage_active[st][b] ? h[b][st] : 32'd0;
        operand[src_e(b, st)] = e[b][st];
        operand[src_u(b, st)] = u[b][st];
      end
      for (int p = 0; p < 10; p++) begin
        operand[src_bank(p, st)] = bank[st][p];
      end
      operand[src_zn(st)] = zn[st];
      operand[src_gm(st)] = gm[st];
      operand[src_r0(st)] = r0[st];
      operand[src_a(st)] = a[st];
      operand[src_t(st)] = t[st];
      operand[src_s(st)] = s[st];
    end
  end

  always_comb begin
    exponent = '0;
    exponent[DYN_E0] = program_exponent[0];
    exponent[DYN_E1] = program_exponent[1];
    exponent[DYN_E2] = program_exponent[2];
    exponent[DYN_E3] = program_exponent[3];
    exponent[DYN_ET] = program_exponent[4];
    for (int st = 0; st < STAGES; st++) begin
      exponent[dyn_eg(st)] = eg[st];
    end
  end

endmodule
