// Reset synchroniser with asynchronous assertion and a test-mode bypass.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n_out
);

  logic       async_rst_n;
  logic [1:0] stage;

  // In test mode the pad reset drives the flops directly, so the chain
  // stays controllable when rst_n_in comes from scan flops.
  assign async_rst_n = test_mode ? test_rst_n : rst_n_in;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign rst_n_out = test_mode ? test_rst_n : stage[1];

endmodule
