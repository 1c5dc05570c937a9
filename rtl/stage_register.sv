// Per-carrier register that follows its carrier from stage to stage of the slot schedule.
module stage_register #(
  parameter int WIDTH  = 32,
  parameter int STAGES = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         advance,        // last cycle of the interval
  input  logic                         write,
  input  logic [1:0]                   write_stage,
  input  logic [WIDTH-1:0]             data,
  output logic [STAGES-1:0][WIDTH-1:0] value
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      for (int s = 0; s < STAGES; s++) begin
        if (write && write_stage == 2'(s)) begin
          value[s] <= data;
        end else if (advance && s > 0) begin
          value[s] <= value[s-1];
        end
      end
    end
  end

endmodule
