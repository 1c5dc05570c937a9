// SPI mode 0 slave framing 32-bit register accesses.
module spi_slave (
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        read_start,     // edge 8 of a read frame
  output logic [6:0]  address,        // held from edge 8 until the next frame's edge 8
  output logic        write_strobe,   // edge 32 of a write frame
  output logic [15:0] write_data,
  input  logic [15:0] read_data       // loaded on edge 16
);

  logic        frame_rst_n;
  logic [5:0]  edge_count;    // rising edges seen in this frame, stops at 32
  logic [14:0] shift_in;
  logic [15:0] shift_out;
  logic [7:0]  header;        // write bit and address

  // A high chip select clears the frame state at once, so an aborted frame
  // leaves nothing behind. The pad reset alone acts in test mode.
  assign frame_rst_n = test_mode ? rst_n : (rst_n & ~spi_cs_n);

  // FRAME COUNTER AND SHIFT REGISTERS
  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      edge_count <= '0;
      shift_in <= '0;
      shift_out <= '0;
    end else begin
      if (!edge_count[5]) begin
        edge_count <= edge_count + 6'd1;
      end
      shift_in <= {shift_in[13:0], spi_mosi};
      if (edge_count == 6'd15 && !header[7]) begin
        shift_out <= read_data;
      end else begin
        shift_out <= {shift_out[14:0], 1'b0};
      end
    end
  end

  // HEADER
  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      header <= '0;
    end else if (edge_count == 6'd7) begin
      header <= {shift_in[6:0], spi_mosi};
    end
  end

  assign address = header[6:0];
  assign read_start = (edge_count == 6'd7) && !shift_in[6];

  // WRITE
  assign write_strobe = (edge_count == 6'd31) && header[7];
  assign write_data = {shift_in, spi_mosi};

  // READ DATA
  assign spi_miso = shift_out[15];

endmodule
