// Tuner deserialiser that turns four beats into one receive buffer word.
module rx_port (
  input  logic        clk_io,
  input  logic        rst_n,            // io_fifo_rst_n
  input  logic [5:0]  tuner_data,
  input  logic        tuner_valid,
  input  logic        tuner_frame,
  output logic        write,
  output logic [31:0] write_word,
  input  logic        full,
  output logic        overflow_event,
  output logic        sync_loss_event
);

  import kariba_pkg::*;

  localparam logic [10:0] LAST_CARRIER = 11'(CARRIERS - 1);
  localparam logic [6:0]  LAST_SYMBOL = 7'(SYMBOLS_PER_FRAME);

  // PAD REGISTERS
  logic [5:0] data_in;
  logic       valid_in;
  logic       frame_in;

  always_ff @(posedge clk_io or negedge rst_n) begin
    if (!rst_n) begin
      data_in <= '0;
      valid_in <= 1'b0;
      frame_in <= 1'b0;
    end else begin
      data_in <= tuner_data;
      valid_in <= tuner_valid;
      frame_in <= tuner_frame;
    end
  end

  // STATE
  logic        hunting;          // dropping beats until the next frame
  logic        in_burst;         // carrier 0 begun, carrier 1535 not complete
  logic [1:0]  beat;
  logic [10:0] carrier;
  logic [6:0]  symbol;
  logic        skip;             // dropping words until a symbol boundary
  logic        marker_pending;   // lost marker waiting for room
  logic        marker_first;     // lost carrier was carrier 0
  logic [11:0] sample_i;
  logic [5:0]  sample_q_high;

  // BEAT DECODE
  logic burst_start;
  logic frame_start;
  logic symbol_start;
  logic frame_late;
  logic missing_frame;
  logic carrier_beat;
  logic carrier_done;
  logic branch_loss;
  logic room;
  logic word_write;
  logic word_lost;
  logic marker_write;

  assign burst_start = valid_in & ~in_burst;
  assign frame_start = valid_in & frame_in;
  assign frame_late = frame_start & ~hunting & in_burst;
  assign missing_frame = burst_start & ~frame_in & ~hunting & (symbol == LAST_SYMBOL);
  assign symbol_start = frame_start | (burst_start & ~hunting & ~missing_frame);
  assign carrier_beat = valid_in & ~frame_in & ~hunting & in_burst;
  assign carrier_done = carrier_beat & (beat == 2'd3);
  assign branch_loss = ~valid_in & ~hunting & in_burst;

  // The write register lands one cycle after this decision, so a write already in flight counts as taken room.
  // A pending marker goes first, because it must reach the buffer ahead of the carrier 0 of a late frame.
  assign room = ~full & ~write;
  assign word_write = carrier_done & ~skip & room & ~marker_pending;
  assign word_lost = carrier_done & ~skip & ~word_write;
  assign marker_write = marker_pending & room;

  always_ff @(posedge clk_io or negedge rst_n) begin
    if (!rst_n) begin
      hunting <= 1'b1;
      in_burst <= 1'b0;
      beat <= '0;
      carrier <= '0;
      symbol <= '0;
      skip <= 1'b0;
      marker_pending <= 1'b0;
      marker_first <= 1'b0;
      sample_i <= '0;
      sample_q_high <= '0;
    end else begin
      // beat 0 of carrier 0
      if (symbol_start) begin
        hunting <= 1'b0;
        in_burst <= 1'b1;
        beat <= 2'd1;
        carrier <= '0;
        symbol <= frame_in ? 7'd1 : symbol + 7'd1;
        skip <= marker_pending & ~marker_write;
        sample_i[11:6] <= data_in;
      end

      // later beats
      if (carrier_beat) begin
        beat <= beat + 2'd1;
        case (beat)
          2'd0: sample_i[11:6] <= data_in;
          2'd1: sample_i[5:0] <= data_in;
          2'd2: sample_q_high <= data_in;
          default: ;
        endcase
      end

      if (carrier_done) begin
        carrier <= carrier + 11'd1;
        if (carrier == LAST_CARRIER)
          in_burst <= 1'b0;
      end

      // losses
      if (marker_write)
        marker_pending <= 1'b0;

      if (missing_frame)
        hunting <= 1'b1;

      if (frame_late && !skip) begin
        marker_pending <= 1'b1;
        marker_first <= (carrier == '0);
      end

      if (branch_loss) begin
        hunting <= 1'b1;
        in_burst <= 1'b0;
        if (!skip) begin
          marker_pending <= 1'b1;
          marker_first <= (carrier == '0);
        end
      end

      if (word_lost) begin
        skip <= 1'b1;
        marker_pending <= 1'b1;
        marker_first <= (carrier == '0);
      end
    end
  end

  // BUFFER WRITE
  always_ff @(posedge clk_io or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
      write_word <= '0;
    end else begin
      write <= word_write | marker_write;
      if (word_write) begin
        write_word[31:20] <= sample_i;
        write_word[19:14] <= sample_q_high;
        write_word[13:8] <= data_in;
        write_word[7] <= (carrier == '0);
        write_word[6] <= (symbol == 7'd1);
        write_word[5] <= 1'b0;
        write_word[4:0] <= symbol[4:0];
      end else if (marker_write) begin
        write_word[31:8] <= '0;
        write_word[7] <= marker_first;
        write_word[6] <= (symbol == 7'd1);
        write_word[5] <= 1'b1;
        write_word[4:0] <= symbol[4:0];
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk_io or negedge rst_n) begin
    if (!rst_n) begin
      overflow_event <= 1'b0;
      sync_loss_event <= 1'b0;
    end else begin
      overflow_event <= word_lost;
      sync_loss_event <= frame_late | missing_frame;
    end
  end

endmodule
