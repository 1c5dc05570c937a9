// Unit testbench of carrier_pipeline against the model's vectors.
module carrier_pipeline_tb #(
  parameter int LANES = 3
);

  localparam int MAX_CARRIERS = 16384;
  localparam int LATENCY_LIMIT = 32;

  logic        clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        rst_n = 1'b0;
  logic        slot_open;
  logic        carrier_valid = 1'b0;
  logic [47:0] carrier_i = '0;
  logic [47:0] carrier_q = '0;
  logic [3:0]  branch_active = '0;
  logic [3:0]  branch_estimate = '0;
  logic [10:0] carrier_index = '0;
  logic [6:0]  symbol_index = '0;
  logic        estimates_only = 1'b0;
  logic        out_valid;
  logic [29:0] out_word;
  logic [3:0]  cfg_track_shift = 4'd3;
  logic [3:0]  cfg_cov_shift = 4'd4;
  logic [15:0] cfg_loading = 16'h0100;
  kariba_pkg::bist_bus_t bist = '0;
  logic [7:0]  bist_fail;

  carrier_pipeline #(.LANES(LANES)) dut (.*);

  always #4.255 clk = ~clk;

  // VECTORS
  int          count;
  int          gap [MAX_CARRIERS];
  logic [3:0]  active [MAX_CARRIERS];
  logic [3:0]  estimate [MAX_CARRIERS];
  logic [10:0] index [MAX_CARRIERS];
  logic [6:0]  symbol [MAX_CARRIERS];
  logic        first [MAX_CARRIERS];
  logic [47:0] sample_i [MAX_CARRIERS];
  logic [47:0] sample_q [MAX_CARRIERS];
  logic        expect_out [MAX_CARRIERS];
  logic [29:0] expect_word [MAX_CARRIERS];

  task automatic load(input string path);
    int file;
    int fields;
    int values [16];
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    count = 0;
    while (!$feof(file)) begin
      void'($fgets(line, file));
      if (line.len() < 4 || line.substr(0, 1) == "//") continue;
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                       values[0], values[1], values[2], values[3], values[4], values[5],
                       values[6], values[7], values[8], values[9], values[10], values[11],
                       values[12], values[13], values[14], values[15]);
      if (fields != 16) continue;
      gap[count] = values[0];
      active[count] = 4'(values[1]);
      estimate[count] = 4'(values[2]);
      index[count] = 11'(values[3]);
      symbol[count] = 7'(values[4]);
      first[count] = values[5][0];
      for (int b = 0; b < 4; b++) begin
        sample_i[count][12*b +: 12] = 12'(values[6 + 2*b]);
        sample_q[count][12*b +: 12] = 12'(values[7 + 2*b]);
      end
      expect_out[count] = values[14][0];
      expect_word[count] = 30'(values[15]);
      count++;
    end
    $fclose(file);
  endtask

  // STIMULUS
  longint cycle = 0;
  longint start_cycle [MAX_CARRIERS];
  int     started = 0;
  longint arrival;
  longint last_start = -1;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    string path;
    int value;
    if (!$value$plusargs("vectors=%s", path)) path = "tests/cases/unit_pipeline/vectors.hex";
    if ($value$plusargs("track=%d", value)) cfg_track_shift = 4'(value);
    if ($value$plusargs("cov=%d", value)) cfg_cov_shift = 4'(value);
    if ($value$plusargs("loading=%d", value)) cfg_loading = 16'(value);
    load(path);
    $display("loaded %0d carriers from %s", count, path);
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    arrival = 0;
    for (int n = 0; n < count; n++) begin
      arrival += gap[n];
      // wait for a slot that opens after the carrier arrived
      forever begin
        @(posedge clk);
        if (slot_open && cycle >= arrival + 10 && cycle > last_start) break;
      end
      last_start = cycle;
      started++;
      // Inputs change on the falling edge, so the macros' gated clocks see
      // them settled whatever order the simulator gives the two edges.
      @(posedge clk);
      @(negedge clk);
      carrier_valid <= 1'b1;
      carrier_i <= sample_i[n];
      carrier_q <= sample_q[n];
      branch_active <= active[n];
      branch_estimate <= estimate[n];
      carrier_index <= index[n];
      symbol_index <= symbol[n];
      estimates_only <= first[n];
      @(negedge clk);
      carrier_valid <= 1'b0;
    end
  end

  // SLOT OF EACH CARRIER
  // Sampled on the rising edge, so every value is the one of the cycle that ends.
  longint last_slot = 0;
  int     accepted = 0;
  int     misplaced = 0;

  always @(posedge clk) begin
    if (slot_open) last_slot = cycle;
    if (carrier_valid) begin
      start_cycle[accepted] = last_slot;
      if (cycle - last_slot != 2) misplaced++;
      accepted++;
    end
  end

  // CHECK
  int     next_out = 0;
  int     matched = 0;
  int     mismatched = 0;
  int     late = 0;
  longint latency;
  longint worst = 0;

  function automatic int next_expected(input int from);
    int n;
    n = from;
    while (n < count && !expect_out[n]) n++;
    return n;
  endfunction

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      next_out = next_expected(next_out);
      if (next_out >= accepted) begin
        $display("BENCH FAIL output without a carrier at cycle %0d", cycle);
        mismatched++;
      end else begin
        latency = cycle - start_cycle[next_out];
        if (latency > worst) worst = latency;
        if (latency > LATENCY_LIMIT) late++;
        if (out_word !== expect_word[next_out]) begin
          if (mismatched < 10) begin
            $display("mismatch carrier %0d (k %0d, l %0d): got %08h expected %08h", next_out,
                     index[next_out], symbol[next_out], out_word, expect_word[next_out]);
          end
          mismatched++;
        end else begin
          matched++;
        end
        next_out++;
      end
    end
  end

  initial begin
    longint limit;
    wait (count > 0);
    limit = 0;
    for (int n = 0; n < count; n++) limit += (gap[n] > 16 ? gap[n] : 16) + 16;
    wait (started == count || cycle > limit + 20000);
    repeat (200) @(posedge clk);
    next_out = next_expected(next_out);
    $display("FIGURE carrier_latency_cycles %0d", worst);
    $display("CHECK words %s (%0d matched, %0d mismatched)", mismatched == 0 ? "PASS" : "FAIL",
             matched, mismatched);
    $display("CHECK latency %s (worst %0d, %0d above %0d)", late == 0 ? "PASS" : "FAIL", worst,
             late, LATENCY_LIMIT);
    $display("CHECK count %s (%0d expected words left)", next_out >= count ? "PASS" : "FAIL",
             count - next_out);
    $display("CHECK context %s (%0d carriers not two cycles after slot_open)",
             misplaced == 0 ? "PASS" : "FAIL", misplaced);
    $finish;
  end

endmodule
