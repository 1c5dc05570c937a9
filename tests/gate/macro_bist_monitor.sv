module macro_bist_monitor (
  input logic bist_clock,
  input logic bist_enable,
  input logic memory_enable,
  input logic write,
  input logic read
);

  int writes = 0;
  int reads = 0;

  always @(posedge bist_clock) begin
    if (bist_enable && memory_enable && write) writes++;
    if (bist_enable && memory_enable && read) reads++;
  end

  final $display("MACRO BIST %m writes %0d reads %0d", writes, reads);

endmodule

// SINGLE-PORT MACROS
bind RM_IHPSG13_1P_512x64_c2_bm_bist macro_bist_monitor u_bist_port_a (
  .bist_clock    (A_BIST_CLK),
  .bist_enable   (A_BIST_EN),
  .memory_enable (A_BIST_MEN),
  .write         (A_BIST_WEN),
  .read          (A_BIST_REN)
);

// TWO-PORT MACROS
bind RM_IHPSG13_2P_256x32_c2_bm_bist macro_bist_monitor u_bist_port_a (
  .bist_clock    (A_BIST_CLK),
  .bist_enable   (A_BIST_EN),
  .memory_enable (A_BIST_MEN),
  .write         (A_BIST_WEN),
  .read          (A_BIST_REN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist macro_bist_monitor u_bist_port_b (
  .bist_clock    (B_BIST_CLK),
  .bist_enable   (B_BIST_EN),
  .memory_enable (B_BIST_MEN),
  .write         (B_BIST_WEN),
  .read          (B_BIST_REN)
);
