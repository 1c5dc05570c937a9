// Two-port 256x32 SRAM with read capture and BIST compare.
module sram_2p_256x32 (
  input  logic                  clk_write,
  input  logic                  write_enable,
  input  logic [7:0]            write_address,
  input  logic [31:0]           write_data,
  input  logic                  clk_read,
  input  logic                  read_rst_n,
  input  logic                  test_mode,
  input  logic                  read_enable,
  input  logic [7:0]            read_address,
  output logic [31:0]           read_data,
  input  kariba_pkg::bist_bus_t bist,
  output logic                  bist_fail
);

  logic        write_clk;
  logic        read_clk;
  logic        bist_clk;
  logic [31:0] macro_data;
  logic        bist_write;
  logic        bist_read;
  logic        flop_rst_n;
  logic        read_pending;
  logic [1:0]  bist_read_stage;   // BIST read one and two cycles back
  logic        check_stage;
  logic        expected_stage;
  logic        word_ones;
  logic        word_any;
  logic        mismatch;

  // CLOCK GATES
  clock_gate u_gate_write (
    .clk         (clk_write),
    .enable      (write_enable),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  clock_gate u_gate_read (
    .clk         (clk_read),
    .enable      (read_enable),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  // Both BIST ports run on the read clock, port A included.
  clock_gate u_gate_bist (
    .clk         (clk_read),
    .enable      (bist.clock_on),
    .test_enable (test_mode),
    .gated_clk   (bist_clk)
  );

  // The upper half of the BIST address space has no words here.
  assign bist_write = bist.write & ~bist.address[8];
  assign bist_read = bist.read & ~bist.address[8];

  // MACRO
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (write_clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    /* verilator lint_off PINCONNECTEMPTY */
    .A_DOUT      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist.enable),
    .A_BIST_MEN  (bist_write),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist.address[7:0]),
    .A_BIST_DIN  ({32{bist.data}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (read_clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_address),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (bist_clk),
    .B_BIST_EN   (bist.enable),
    .B_BIST_MEN  (bist_read),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_read),
    .B_BIST_ADDR (bist.address[7:0]),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ({32{1'b1}})
  );

  // The read-side reset is held for the whole BIST run, so the capture and
  // fail flops are released while the ports are switched to BIST.
  assign flop_rst_n = read_rst_n | (bist.enable & ~test_mode);

  // READ CAPTURE
  always_ff @(posedge clk_read or negedge flop_rst_n) begin
    if (!flop_rst_n) begin
      read_pending <= 1'b0;
      bist_read_stage <= 2'b00;
    end else begin
      read_pending <= read_enable | bist_read;
      bist_read_stage <= {bist_read_stage[0], bist_read};
    end
  end

  always_ff @(posedge clk_read or negedge flop_rst_n) begin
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
  always_ff @(posedge clk_read or negedge flop_rst_n) begin
    if (!flop_rst_n) begin
      check_stage <= 1'b0;
      expected_stage <= 1'b0;
      word_ones <= 1'b0;
      word_any <= 1'b0;
    end else begin
      check_stage <= bist.check & bist_read_stage[1];
      expected_stage <= bist.expected;
      word_ones <= &read_data;
      word_any <= |read_data;
    end
  end

  assign mismatch = expected_stage ? ~word_ones : word_any;

  always_ff @(posedge clk_read or negedge flop_rst_n) begin
    if (!flop_rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist.clear) begin
      bist_fail <= 1'b0;
    end else if (check_stage && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
