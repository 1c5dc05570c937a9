// Carrier register written by whichever lane the microcode names for its destination.
module lane_register
  import lane_microcode_pkg::*;
#(
  parameter int LANES   = 3,
  parameter int STAGES  = 3,
  parameter int COPIES  = 1,
  parameter int TARGET0 = 0,                  // destination of each stage
  parameter int TARGET1 = 0,
  parameter int TARGET2 = 0,
  parameter int TARGET3 = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [3:0]                   slot_ahead,
  input  logic [LANES-1:0][31:0]       result,
  input  logic [DESTINATIONS-1:0]      write,
  output logic [STAGES-1:0][31:0]      value
);

  localparam int TARGET [4] = '{TARGET0, TARGET1, TARGET2, TARGET3};

  logic        hit;
  logic [1:0]  stage;
  logic [1:0]  lane;

  always_comb begin
    hit = 1'b0;
    stage = '0;
    lane = '0;
    for (int s = 0; s < STAGES; s++) begin
      if (write[TARGET[s]]) begin
        hit = 1'b1;
        stage = 2'(s);
        lane = 2'(lane_of(LANES, TARGET[s]));
      end
    end
  end

  stage_register #(
    .WIDTH  (32),
    .STAGES (STAGES),
    .COPIES (COPIES)
  ) u_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .slot_ahead  (slot_ahead),
    .write       (hit),
    .write_stage (stage),
    .data        (result[lane]),
    .value       (value)
  );

endmodule
