// Single-port 512x64 SRAM with read capture and BIST compare.
module sram_1p_512x64 (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  enable,
  input  logic                  write,
  input  logic [8:0]            address,
  input  logic [63:0]           write_data,
  output logic [63:0]           read_data,
  input  kariba_pkg::bist_bus_t bist,
  output logic                  bist_fail
);

  logic        macro_clk;
  logic        bist_clk;
  logic [63:0] macro_data;
  logic        flop_rst_n;
  logic        read_pending;
  logic        check_stage;
  logic        expected_stage;
  logic        word_ones;
  logic        word_any;
  logic        mismatch;

  // CLOCK GATES
  clock_gate u_gate_function (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (macro_clk)
  );

  clock_gate u_gate_bist (
    .clk         (clk),
    .enable      (bist.clock_on),
    .test_enable (test_mode),
    .gated_clk   (bist_clk)
  );

  // MACRO
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist.enable),
    .A_BIST_MEN  (bist.write | bist.read),
    .A_BIST_WEN  (bist.write),
    .A_BIST_REN  (bist.read),
    .A_BIST_ADDR (bist.address),
    .A_BIST_DIN  ({64{bist.data}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // The domain reset is held for the whole BIST run, so the capture and
  // fail flops are released while the ports are switched to BIST.
  assign flop_rst_n = rst_n | (bist.enable & ~test_mode);

  // READ CAPTURE
  always_ff @(posedge clk or negedge flop_rst_n) begin
    if (!flop_rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= (enable & ~write) | bist.read;
    end
  end

  always_ff @(posedge clk or negedge flop_rst_n) begin
    if (!flop_rst_n) begin
      read_data <= '0;
    end else if (read_pending) begin
      read_data <= macro_data;
    end
  end

  // BIST COMPARE
  // The word is reduced to all-ones and any-one flags in the check cycle and
  // compared with the expected background a cycle later, so bist_fail sets
  // one cycle after the check and `expected` reaches a single flop here.
  always_ff @(posedge clk or negedge flop_rst_n) begin
    if (!flop_rst_n) begin
      check_stage <= 1'b0;
      expected_stage <= 1'b0;
      word_ones <= 1'b0;
      word_any <= 1'b0;
    end else begin
      check_stage <= bist.check;
      expected_stage <= bist.expected;
      word_ones <= &read_data;
      word_any <= |read_data;
    end
  end

  assign mismatch = expected_stage ? ~word_ones : word_any;

  always_ff @(posedge clk or negedge flop_rst_n) begin
    if (!flop_rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist.clear) begin
      bist_fail <= 1'b0;
    end else if (check_stage && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
