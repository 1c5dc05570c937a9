// Per-carrier register with one copy per carrier in flight, seen through the stage of its carrier.
module stage_register #(
  parameter int WIDTH  = 32,
  parameter int STAGES = 3,
  parameter int COPIES = 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [3:0]                   slot_ahead,     // interval count modulo 12, two cycles ahead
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

  if (COPIES == 1) begin : g_single
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy <= '0;
      end else if (write) begin
        copy[0] <= data;
      end
    end

    always_comb begin
      for (int s = 0; s < STAGES; s++) begin
        value[s] = copy[0];
      end
    end
  end else begin : g_rotate
    // COPY SELECT
    // One-hot per stage, for the next cycle (write_copy) and this one
    // (read_copy). Every instance keeps its own select flops, because merged
    // ones would drive the multiplexers of all registers of the chip.
    logic [STAGES-1:0][COPIES-1:0] write_copy;
    logic [STAGES-1:0][COPIES-1:0] read_copy;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int s = 0; s < STAGES; s++) begin
          write_copy[s] <= COPIES'(1) << copy_of(4'd0, s);
          read_copy[s] <= COPIES'(1) << copy_of(4'd0, s);
        end
      end else begin
        for (int s = 0; s < STAGES; s++) begin
          write_copy[s] <= COPIES'(1) << copy_of(slot_ahead, s);
        end
        read_copy <= write_copy;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy <= '0;
      end else begin
        for (int c = 0; c < COPIES; c++) begin
          if (write && write_copy[write_stage][c]) begin
            copy[c] <= data;
          end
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
