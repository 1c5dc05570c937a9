`timescale 1ns/1ps

module spi_host (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  localparam real LAUNCH_NS = 10.0;        // MOSI changes after the rising edge
  localparam real FRAME_GAP_NS = 100.0;

  real     half_period_ns;                 // 25 ns for 20 MHz
  realtime edge_time [33];                 // edges 1 to 32 of the last frame
  int      errors;
  logic    checking;                       // MISO watched between frames
  logic    final_edge;                     // high from edge 32 until spi_cs_n rises

  initial begin
    sck = 1'b0;
    cs_n = 1'b0;
    mosi = 1'b0;
    half_period_ns = 25.0;
    errors = 0;
    checking = 1'b0;
    final_edge = 1'b0;

    // A rising chip select, so that flops cleared by it leave their random start state
    #1.0;
    cs_n = 1'b1;
  end

  task automatic report(input string message);
    if (errors < 20) $display("BENCH FAIL %0t: SPI: %s", $realtime, message);
    errors++;
  endtask

  // FRAME
  // Edge n is the n-th rising edge after spi_cs_n falls. MISO is sampled just
  // before each rising edge, so the bit launched on edge n is read on edge n+1.
  // Fewer than 32 edges abort the frame, and more test that extra edges are ignored.
  task automatic transfer(input logic write, input logic [6:0] address, input logic [15:0] data,
                          input int edges, output logic [15:0] read_data);
    logic [31:0] command;
    string       kind;
    kind = write ? "write" : "read";
    command = {write, address, 8'h00, write ? data : 16'h0000};
    read_data = 16'h0000;
    cs_n = 1'b0;
    mosi = command[31];
    #(half_period_ns);
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      if (!write && edge_number >= 17 && edge_number <= 32) begin
        read_data[32 - edge_number] = miso;
      end else if (edge_number >= 2 && miso !== 1'b0) begin
        report($sformatf("spi_miso high before edge %0d of a %s of 0x%02h", edge_number, kind, address));
      end
      sck = 1'b1;
      if (edge_number <= 32) edge_time[edge_number] = $realtime;
      if (edge_number == 32) final_edge = 1'b1;
      #(LAUNCH_NS);
      mosi = edge_number < 32 ? command[31 - edge_number] : 1'b0;
      #(half_period_ns - LAUNCH_NS);
      sck = 1'b0;
      #(half_period_ns);
    end
    if (edges >= 32 && miso !== 1'b0) report($sformatf("spi_miso high after edge 32 of a frame to 0x%02h", address));
    cs_n = 1'b1;
    final_edge = 1'b0;
    mosi = 1'b0;
    #(FRAME_GAP_NS);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    transfer(1'b1, address, data, 32, unused);
  endtask

  task automatic read_register(input logic [6:0] address, output logic [15:0] data);
    transfer(1'b0, address, 16'h0000, 32, data);
  endtask

  // MISO is low between frames.
  always @(posedge miso) begin
    if (checking && cs_n) report("spi_miso rose between frames");
  end

  always @(posedge cs_n) begin
    #1.0;
    if (checking && miso !== 1'b0) report("spi_miso high after spi_cs_n rose");
  end

endmodule
