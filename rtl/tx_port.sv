// Decoder serialiser that sends each combined carrier as four 7-bit beats.
module tx_port (
  input  logic        clk_io,
  input  logic        rst_n,            // io_fifo_rst_n
  input  logic        output_rst_n,     // io_output_rst_n, asserted by every reset at once
  input  logic [30:0] fifo_word,
  input  logic [4:0]  fifo_level,
  input  logic        fifo_tail_end,
  output logic        fifo_read,
  output logic [6:0]  dec_data,
  output logic        dec_valid,
  output logic        dec_frame
);

  localparam logic [4:0] START_LEVEL = 5'd4;

  // HEAD DECODE
  logic head_end;
  logic head_sos;
  logic head_frame;
  logic available;
  logic aligned;
  logic discard;
  logic take;
  logic [1:0] beat;               // next beat of the carrier in hand, 0 when free
  logic [20:0] hold;              // beats 1 to 3
  logic sending;                  // dec_valid as the carrier logic sees it

  assign head_end = fifo_word[30];
  assign head_sos = fifo_word[1];
  assign head_frame = fifo_word[1] & fifo_word[0];
  assign available = (fifo_level != '0);

  // Until the first PRS after reset every word is dropped, so the decoder never sees a partial frame.
  // An end marker carries no carrier and is always dropped.
  assign discard = available & (head_end | (~aligned & ~head_frame));

  // A symbol starts with four words in hand, with the end marker of a cut symbol behind it, or straight
  // after the previous carrier when the bursts run back to back.
  assign take = (beat == 2'd0)
              & available
              & ~head_end
              & (aligned | head_frame)
              & (~head_sos | (fifo_level >= START_LEVEL) | fifo_tail_end | sending);

  assign fifo_read = discard | take;

  // CARRIER IN HAND
  always_ff @(posedge clk_io or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      beat <= '0;
      hold <= '0;
      sending <= 1'b0;
    end else begin
      sending <= take | (beat != 2'd0);
      if (take) begin
        aligned <= 1'b1;
        beat <= 2'd1;
        hold <= fifo_word[22:2];
      end else if (beat != 2'd0) begin
        beat <= beat + 2'd1;
      end
    end
  end

  // PORT OUTPUTS
  // An I/O reset reaches the rest of the port only once the core has stopped, so these flops take a reset
  // of their own. Nothing in the port reads them, because their reset asserts at any point of a clk_io cycle.
  always_ff @(posedge clk_io or negedge output_rst_n) begin
    if (!output_rst_n) begin
      dec_data <= '0;
      dec_valid <= 1'b0;
      dec_frame <= 1'b0;
    end else begin
      dec_valid <= take | (beat != 2'd0);
      dec_frame <= take & head_frame;
      case (beat)
        2'd0: dec_data <= take ? fifo_word[29:23] : '0;
        2'd1: dec_data <= hold[20:14];
        2'd2: dec_data <= hold[13:7];
        default: dec_data <= hold[6:0];
      endcase
    end
  end

endmodule
