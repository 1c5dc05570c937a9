`timescale 1ns/1ps

module decoder_monitor #(
  parameter int DEPTH = 32768
) (
  input logic        clk_io,
  input logic [6:0]  dec_data,
  input logic        dec_valid,
  input logic        dec_frame,
  input longint      cycle
);

  // Carriers in the dec.hex layout {2'b0, frame, 1'b0, I, Q, rel}
  logic [31:0] word [DEPTH];
  longint      word_cycle [DEPTH];    // I/O cycle of beat 0
  realtime     word_time [DEPTH];     // time of beat 0
  int          count;
  int          errors;
  logic        enable;

  int          beat;
  logic [6:0]  beats [4];
  logic        frame_seen;
  longint      start_cycle;
  realtime     start_time;

  // PRS check
  logic [1:0]  prs_phase [1536];   // p of carrier k in quarter turns
  logic        prs_loaded;
  int          prs_tolerance;      // LSB of y, per component
  int          prs_unjudged;       // carriers below it are not checked, as erased ones may be
  int          prs_excused;        // framed PRS still to come that are not checked at all
  logic        prs_skipping;
  int          prs_skipped;
  int          frame_carrier;      // carriers since the last dec_frame
  int          prs_checked;
  int          prs_worst;

  initial begin
    count = 0;
    errors = 0;
    enable = 1'b0;
    beat = 0;
    frame_seen = 1'b0;
    start_cycle = 0;
    start_time = 0.0;
    for (int i = 0; i < 4; i++) beats[i] = 7'h00;
    prs_loaded = 1'b0;
    prs_tolerance = 0;
    prs_unjudged = 0;
    prs_excused = 0;
    prs_skipping = 1'b0;
    prs_skipped = 0;
    frame_carrier = -1;
    prs_checked = 0;
    prs_worst = 0;
  end

  // The first five of each kind are printed.
  int kind_count [string];

  task automatic report(input string kind, input string message);
    if (!kind_count.exists(kind)) kind_count[kind] = 0;
    if (kind_count[kind] < 5) $display("BENCH FAIL %0t: decoder port: %s", $realtime, message);
    kind_count[kind]++;
    errors++;
  endtask

  task automatic summary();
    foreach (kind_count[kind]) begin
      if (kind_count[kind] > 5) $display("decoder port: %0d errors of kind %s in all", kind_count[kind], kind);
    end
    if (prs_loaded) $display("decoder port: %0d PRS carriers checked, largest error %0d", prs_checked, prs_worst);
    if (prs_skipped > 0) $display("decoder port: %0d PRS not compared with p, as a branch rejoined combining there", prs_skipped);
  endtask

  // A reset cuts the carrier in progress, so the bench drops it. Output after
  // a reset must begin with dec_frame before the PRS check resumes.
  task automatic discard_partial();
    beat = 0;
    frame_carrier = -1;
  endtask

  // A combined PRS is y = p up to rounding, whatever the channel, with y at
  // 1024 for 1.0.
  task automatic check_prs(input logic [31:0] carrier);
    int i_part;
    int q_part;
    int error;
    i_part = int'($signed(carrier[27:16]));
    q_part = int'($signed(carrier[15:4]));
    case (prs_phase[frame_carrier])
      2'd0: i_part -= 1024;
      2'd1: q_part -= 1024;
      2'd2: i_part += 1024;
      default: q_part += 1024;
    endcase
    error = i_part < 0 ? -i_part : i_part;
    if (q_part > error) error = q_part;
    if (-q_part > error) error = -q_part;
    if (error > prs_worst) prs_worst = error;
    prs_checked++;
    if (error > prs_tolerance) begin
      report("prs", $sformatf("PRS carrier %0d is %08h, %0d LSB from p = j^%0d", frame_carrier, carrier, error,
                              prs_phase[frame_carrier]));
    end
  endtask

  // SAMPLE
  // Outputs are launched on the rising edge of clk_io and sampled on the
  // falling edge, which is inside the 20 ns output budget.
  always @(negedge clk_io) begin
    logic [31:0] carrier;
    if (enable) begin
      if (dec_valid) begin
        if (beat == 0) begin
          start_cycle = cycle;
          start_time = $realtime;
          frame_seen = dec_frame;
        end else if (dec_frame) begin
          report("frame", $sformatf("dec_frame high on beat %0d of carrier %0d", beat, count));
        end
        beats[beat] = dec_data;
        if (beat == 3) begin
          carrier = {2'b00, frame_seen, 1'b0, beats[0], beats[1], beats[2], beats[3]};
          if (count < DEPTH) begin
            word[count] = carrier;
            word_cycle[count] = start_cycle;
            word_time[count] = start_time;
          end else begin
            report("depth", "more carriers than the monitor holds");
          end
          if (frame_seen) begin
            frame_carrier = 0;
            prs_skipping = prs_excused > 0;
            if (prs_skipping) begin
              prs_excused--;
              prs_skipped++;
            end
          end else if (frame_carrier >= 0) begin
            frame_carrier++;
          end
          if (prs_loaded && !prs_skipping && frame_carrier >= prs_unjudged && frame_carrier < 1536) check_prs(carrier);
          count++;
          beat = 0;
        end else begin
          beat++;
        end
      end else begin
        if (beat != 0) begin
          report("gap", $sformatf("dec_valid low on beat %0d of carrier %0d", beat, count));
          beat = 0;
        end
        if (dec_frame || dec_data != 7'h00) begin
          report("idle", $sformatf("dec_frame %0b, dec_data 0x%02h with dec_valid low", dec_frame, dec_data));
        end
      end
    end
  end

endmodule
