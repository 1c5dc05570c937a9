// Per-carrier register with one copy per carrier in flight, seen through the stage of its carrier.
module stage_register #(
  parameter int WIDTH  = 32,
  parameter int STAGES = 3,
  parameter int COPIES = 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [3:0]                   slot,           // interval count modulo 12
  input  logic [3:0]                   slot_next,      // the same in the next cycle
  input  logic                         write,
  input  logic [1:0]                   write_stage,    // stage of the carrier in the next cycle
  input  logic [WIDTH-1:0]             data,
  output logic [STAGES-1:0][WIDTH-1:0] value
);

  // A carrier keeps the copy (its first interval) mod COPIES for its whole life.
  function automatic int copy_of(input logic [3:0] interval, input int stage);
    return ((int'(interval) + 12 - stage) % 12) % COPIES;
  endfunction

  logic [COPIES-1:0][WIDTH-1:0] copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy <= '0;
    end else if (write) begin
      copy[copy_of(slot_next, int'(write_stage))] <= data;
    end
  end

  // READ SELECT
  // Each instance keeps its own registered copy of copy_of(slot, s), so the
  // interval count does not fan out to every read multiplexer of the chip.
  if (COPIES == 1) begin : g_single
    always_comb begin
      for (int s = 0; s < STAGES; s++) begin
        value[s] = copy[0];
      end
    end
  end else begin : g_rotate
    logic [STAGES-1:0][COPIES-1:0] read_copy;   // one-hot

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int s = 0; s < STAGES; s++) begin
          read_copy[s] <= COPIES'(1) << copy_of(4'd0, s);
        end
      end else begin
        for (int s = 0; s < STAGES; s++) begin
          read_copy[s] <= COPIES'(1) << copy_of(slot_next, s);
        end
      end
    end

    always_comb begin
      for (int s = 0; s < STAGES; s++) begin
        value[s] = '0;
        for (int c = 0; c < COPIES; c++) begin
          value[s] = value[s] | (copy[c] & {WIDTH{read_copy[s][c]}});
        end
      end
    end
  end

endmodule
