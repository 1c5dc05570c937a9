`timescale 1ns/1ps

module scan_flush_tb;

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int  CHAINS = 4;
  localparam int  PATTERN_BITS = 72;            // marker byte and 16 repeats of 0011

  // PINS
  logic       shift_clock;
  logic       rst_n;
  logic       test_mode;
  logic       scan_en;
  logic       bist_mode;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic       spi_miso;
  logic [6:0] dec_data;
  logic       dec_valid;
  logic       dec_frame;
  logic       irq;

  // One tester source drives all three clock pads in shift.
  kariba_bf dut (
    .clk_core     (shift_clock),
    .clk_io       (shift_clock),
    .spi_sck      (shift_clock),
    .spi_cs_n     (1'b1),
    .spi_mosi     (1'b0),
    .spi_miso     (spi_miso),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .bist_mode    (bist_mode),
    .scan_in      (scan_in),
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

  // PATTERN
  // Each chain gets its own marker, so that two chains swapped or joined are seen.
  function automatic logic pattern_bit(input int chain, input int index);
    logic [7:0] marker;
    marker = 8'hD0 | (8'h01 << chain);
    if (index < 8) return marker[7 - index];
    return ((index - 8) % 4) >= 2;
  endfunction

  // CHECKS
  int flush_cycles;
  int expected_length [CHAINS];
  int errors;

  task automatic fail(input string message);
    $display("SCAN FAIL: %s", message);
    errors++;
  endtask

  initial begin
    int    total_cycles;
    int    found_length [CHAINS];
    int    mismatches [CHAINS];
    int    found_total;
    logic  out_bits [CHAINS][];
    string name;

    errors = 0;
    if (!$value$plusargs("flush=%d", flush_cycles)) begin
      fail("no +flush=N (scan flops in the netlist)");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      name = $sformatf("length%0d=%%d", c);
      if (!$value$plusargs(name, expected_length[c])) begin
        fail($sformatf("no +length%0d=N (expected length of chain %0d)", c, c));
        $finish;
      end
    end

    // The zeros ahead of the pattern push out whatever the flops started with.
    total_cycles = 2 * flush_cycles + PATTERN_BITS + 8;
    for (int c = 0; c < CHAINS; c++) out_bits[c] = new[total_cycles];

    shift_clock = 1'b0;
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    bist_mode = 1'b0;
    scan_in = 4'b0000;

    // SHIFT
    // scan_out is sampled and scan_in changed in the low phase, so sample n holds
    // the bit shifted in n - L cycles earlier on a chain of L flops.
    for (int n = 0; n < total_cycles; n++) begin
      #(SHIFT_PERIOD_NS / 4.0);
      for (int c = 0; c < CHAINS; c++) begin
        out_bits[c][n] = scan_out[c];
        if (n >= flush_cycles && n < flush_cycles + PATTERN_BITS) scan_in[c] = pattern_bit(c, n - flush_cycles);
        else scan_in[c] = 1'b0;
      end
      #(SHIFT_PERIOD_NS / 4.0);
      shift_clock = 1'b1;
      #(SHIFT_PERIOD_NS / 2.0);
      shift_clock = 1'b0;
    end

    // LENGTHS
    found_total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      found_length[c] = -1;
      mismatches[c] = 0;
      for (int n = flush_cycles; n < total_cycles; n++) begin
        if (out_bits[c][n] === 1'b1) begin
          found_length[c] = n - flush_cycles;
          break;
        end
      end
      if (found_length[c] < 0) begin
        fail($sformatf("chain %0d: marker never reached scan_out[%0d] in %0d cycles", c, c, total_cycles - flush_cycles));
        continue;
      end
      for (int i = 0; i < PATTERN_BITS; i++) begin
        int n;
        n = flush_cycles + found_length[c] + i;
        if (n >= total_cycles || out_bits[c][n] !== pattern_bit(c, i)) mismatches[c]++;
      end
      found_total += found_length[c];
      $display("chain %0d: length %0d, expected %0d, %0d of %0d pattern bits wrong", c, found_length[c],
               expected_length[c], mismatches[c], PATTERN_BITS);
      if (found_length[c] != expected_length[c]) begin
        fail($sformatf("chain %0d: pattern arrived after %0d shifts, expected %0d", c, found_length[c], expected_length[c]));
      end
      if (mismatches[c] != 0) fail($sformatf("chain %0d: %0d pattern bits lost or changed", c, mismatches[c]));
    end

    $display("chains hold %0d flops, the netlist has %0d scan flops", found_total, flush_cycles);
    if (found_total != flush_cycles) fail("the chains do not hold every scan flop exactly once");

    if (errors == 0) $display("SCAN FLUSH PASS");
    else $display("SCAN FLUSH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
