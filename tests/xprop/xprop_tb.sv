`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD_NS = 8.51;
  localparam real IO_PERIOD_NS = 40.69;
  localparam real SCK_PERIOD_NS = 100.0;
  localparam logic [15:0] ID_VALUE = 16'h4B42;

  // PINS
  reg        clk_core;
  reg        clk_io;
  reg        spi_sck;
  reg        spi_cs_n;
  reg        spi_mosi;
  wire       spi_miso;
  reg        rst_n;
  wire [3:0] scan_out;
  wire [6:0] dec_data;
  wire       dec_valid;
  wire       dec_frame;
  wire       irq;

  kariba_bf dut (
    .clk_core     (clk_core),
    .clk_io       (clk_io),
    .spi_sck      (spi_sck),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .bist_mode    (1'b0),
    .scan_in      (4'b0000),
    .scan_out     (scan_out),
    .tuner0_data  (6'd0),
    .tuner0_valid (1'b0),
    .tuner0_frame (1'b0),
    .tuner1_data  (6'd0),
    .tuner1_valid (1'b0),
    .tuner1_frame (1'b0),
    .tuner2_data  (6'd0),
    .tuner2_valid (1'b0),
    .tuner2_frame (1'b0),
    .tuner3_data  (6'd0),
    .tuner3_valid (1'b0),
    .tuner3_frame (1'b0),
    .dec_data     (dec_data),
    .dec_valid    (dec_valid),
    .dec_frame    (dec_frame),
    .irq          (irq)
  );

  // CLOCKS
  reg clocks_on;

  initial begin
    clk_core = 1'b0;
    wait (clocks_on);
    forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_io = 1'b0;
    wait (clocks_on);
    #3.7;
    forever #(IO_PERIOD_NS / 2.0) clk_io = ~clk_io;
  end

  // FLOPS AT X
  // flops.vh is written by the run script from the netlist, one line for each flop.
  task count_unknown_flops(output integer unknown, output integer total);
    begin
      unknown = 0;
      total = 0;
      `include "flops.vh"
    end
  endtask

  // OUTPUT WATCH
  reg     watching;
  integer errors;
  integer x_count [0:3];

  task note_x(input integer index, input [8*10-1:0] name);
    begin
      if (x_count[index] == 0) $display("XPROP FAIL %0t: %0s is %b after reset acted", $realtime, name,
                                       index == 0 ? dec_valid : index == 1 ? dec_frame : index == 2 ? irq : spi_miso);
      x_count[index] = x_count[index] + 1;
    end
  endtask

  task check_outputs;
    begin
      if (dec_valid !== 1'b0 && dec_valid !== 1'b1) note_x(0, "dec_valid");
      if (dec_frame !== 1'b0 && dec_frame !== 1'b1) note_x(1, "dec_frame");
      if (irq !== 1'b0 && irq !== 1'b1) note_x(2, "irq");
      if (!spi_cs_n && spi_miso !== 1'b0 && spi_miso !== 1'b1) note_x(3, "spi_miso");
    end
  endtask

  always @(clk_core or clk_io or spi_sck or spi_cs_n or dec_valid or dec_frame or irq or spi_miso)
    if (watching) #0.01 check_outputs;

  task show_outputs(input [8*40-1:0] when);
    begin
      $display("%-40s dec_valid %b  dec_frame %b  dec_data %b  irq %b  spi_miso %b  scan_out %b", when, dec_valid,
               dec_frame, dec_data, irq, spi_miso, scan_out);
    end
  endtask

  // SPI READ
  // Mode 0, 32 edges: the host samples read bit 15 on edge 17 and bit 0 on edge 32.
  task spi_read(input [6:0] address, output [15:0] data);
    reg [31:0] frame;
    integer edge_number;
    begin
      frame = {1'b0, address, 8'h00, 16'h0000};
      data = 16'h0000;
      spi_cs_n = 1'b0;
      #(SCK_PERIOD_NS / 2.0);
      for (edge_number = 1; edge_number <= 32; edge_number = edge_number + 1) begin
        spi_mosi = frame[32 - edge_number];
        #(SCK_PERIOD_NS / 2.0);
        spi_sck = 1'b1;
        if (edge_number >= 17) data = {data[14:0], spi_miso};
        #(SCK_PERIOD_NS / 2.0);
        spi_sck = 1'b0;
      end
      #(SCK_PERIOD_NS / 2.0);
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      #(SCK_PERIOD_NS);
    end
  endtask

  // SEQUENCE
  integer unknown;
  integer total;
  reg [15:0] id_read;
  reg [15:0] status_read;

  initial begin
    $timeformat(-9, 2, " ns", 0);
    errors = 0;
    x_count[0] = 0;
    x_count[1] = 0;
    x_count[2] = 0;
    x_count[3] = 0;
    watching = 1'b0;
    clocks_on = 1'b0;
    spi_sck = 1'b0;

    // The pins other than the clocks start unknown too, since spi_cs_n high alone
    // clears the SPI shift register.
    rst_n = 1'bx;
    spi_cs_n = 1'bx;
    spi_mosi = 1'bx;
    #10.0;
    count_unknown_flops(unknown, total);
    $display("before reset: %0d of %0d flops at X", unknown, total);
    show_outputs("before reset");
    if (total == 0) begin
      $display("XPROP FAIL: no flops listed");
      errors = errors + 1;
    end
    if (unknown != total) begin
      $display("XPROP FAIL: the run must start with every flop at X");
      errors = errors + 1;
    end

    // Reset acts with the clocks stopped, then with them running.
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #10.0;
    watching = 1'b1;
    check_outputs;
    count_unknown_flops(unknown, total);
    $display("reset asserted, clocks stopped: %0d of %0d flops at X", unknown, total);
    show_outputs("reset asserted, clocks stopped");

    clocks_on = 1'b1;
    #500.0;
    show_outputs("reset asserted, clocks running");
    rst_n = 1'b1;
    #1000.0;
    show_outputs("1 us after the reset release");

    spi_read(7'h00, id_read);
    spi_read(7'h04, status_read);
    $display("SPI read: ID 0x%h, STATUS 0x%h", id_read, status_read);
    if (id_read !== ID_VALUE) begin
      $display("XPROP FAIL: ID read 0x%h, expected 0x%h", id_read, ID_VALUE);
      errors = errors + 1;
    end
    if (^status_read === 1'bx) begin
      $display("XPROP FAIL: STATUS read 0x%h", status_read);
      errors = errors + 1;
    end

    #2000.0;
    show_outputs("end");
    count_unknown_flops(unknown, total);
    $display("end: %0d of %0d flops at X", unknown, total);

    $display("X seen after reset: dec_valid %0d, dec_frame %0d, irq %0d, spi_miso while selected %0d times",
             x_count[0], x_count[1], x_count[2], x_count[3]);
    errors = errors + x_count[0] + x_count[1] + x_count[2] + x_count[3];
    if (errors == 0) $display("XPROP PASS");
    else $display("XPROP FAIL: %0d errors", errors);
    $finish;
  end

endmodule
