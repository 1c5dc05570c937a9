module reset_sync_release (
  input logic clk,
  input logic rst_n_in,
  input logic first_capture,             // first stage after a release edge
  input logic second_takes_data,         // second stage leaves reset at a release edge
  input logic test_rst_n
);

  // DESIGN
  logic rst_n_out;

  reset_sync u_sync (
    .clk        (clk),
    .rst_n_in   (rst_n_in),
    .test_mode  (1'b0),
    .test_rst_n (test_rst_n),
    .rst_n_out  (rst_n_out)
  );

  // STAGE MODEL
  // Each formal step is one clock period, and rst_n_in counts as low for the whole period if it is
  // asserted at any time in it. The release edge ends the last period with the reset asserted. At
  // that edge the first stage may keep its reset value, capture its D input or go metastable, so
  // its value afterwards is free. A metastable value is taken to settle within one period.
  logic       started = 1'b0;
  logic       reset_seen;
  logic [1:0] stage_before;
  logic [1:0] stage;

  always_comb begin
    if (!rst_n_in) begin
      stage = 2'b00;
    end else if (reset_seen) begin
      stage = {second_takes_data ? stage_before[0] : 1'b0, first_capture};
    end else begin
      stage = {stage_before[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_seen <= !rst_n_in;
    stage_before <= stage;
  end

  // EDGES SINCE RELEASE
  logic [1:0] edges_before;
  logic [1:0] edges;

  always_comb begin
    if (!rst_n_in) begin
      edges = 2'd0;
    end else if (edges_before == 2'd3) begin
      edges = 2'd3;
    end else begin
      edges = edges_before + 2'd1;
    end
  end

  always_ff @(posedge clk) edges_before <= edges;

  // MODEL AGAINST RTL
  // In the formal semantics of the RTL flop the reset wins at the release edge, which is the model
  // with first_capture low. The two outputs must agree until a release edge takes another outcome.
  logic removal_met_before;
  logic removal_met;

  assign removal_met = !rst_n_in || (reset_seen ? !first_capture : removal_met_before);

  always_ff @(posedge clk) removal_met_before <= removal_met;

  // PROPERTIES
  always_comb begin
    if (!started) begin
      assume (!rst_n_in);
    end

    if (started) begin
      if (removal_met) begin
        assert (stage[1] == rst_n_out);
      end

      // low through the release edge
      if (edges < 2'd2) begin
        assert (!stage[1]);
      end

      // high from the third edge
      if (edges == 2'd3) begin
        assert (stage[1]);
      end

      // no fall without a reset
      if (stage_before[1] && !stage[1]) begin
        assert (!rst_n_in);
      end

      cover (edges == 2'd2 && stage[1]);
      cover (edges == 2'd3 && !stage_before[1] && stage[1]);
      cover (stage_before[1] && !rst_n_in);
    end
  end

endmodule
