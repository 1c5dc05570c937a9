// Sixteen-entry flop FIFO that carries combined carriers from clk_core to clk_io.
module output_fifo (
  input  logic        clk_core,
  input  logic        core_fifo_rst_n,
  input  logic        write,
  input  logic [30:0] write_word,
  output logic [4:0]  level,            // entries held, core-side view
  input  logic        clk_io,
  input  logic        io_fifo_rst_n,
  input  logic        read,
  output logic [30:0] read_word,        // head entry
  output logic [4:0]  read_level,       // entries held, I/O-side view
  output logic        read_tail_end     // top bit of the newest entry
);

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--)
      binary[i] = binary[i + 1] ^ gray[i];
    return binary;
  endfunction

  // WRITE SIDE
  logic [30:0] entry [16];
  logic [4:0]  write_pointer;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_core;
  logic [4:0]  read_pointer_core;

  always_ff @(posedge clk_core or negedge core_fifo_rst_n) begin
    if (!core_fifo_rst_n) begin
      for (int i = 0; i < 16; i++)
        entry[i] <= '0;
    end else if (write) begin
      entry[write_pointer[3:0]] <= write_word;
    end
  end

  always_ff @(posedge clk_core or negedge core_fifo_rst_n) begin
    if (!core_fifo_rst_n)
      write_pointer <= '0;
    else if (write)
      write_pointer <= write_pointer + 5'd1;
  end

  // The Gray pointer follows one cycle after the entry is written, so the I/O side never sees a changing entry.
  always_ff @(posedge clk_core or negedge core_fifo_rst_n) begin
    if (!core_fifo_rst_n)
      write_gray <= '0;
    else
      write_gray <= write_pointer ^ (write_pointer >> 1);
  end

  always_ff @(posedge clk_core or negedge core_fifo_rst_n) begin
    if (!core_fifo_rst_n)
      read_pointer_core <= '0;
    else
      read_pointer_core <= gray_to_binary(read_gray_core);
  end

  always_ff @(posedge clk_core or negedge core_fifo_rst_n) begin
    if (!core_fifo_rst_n)
      level <= '0;
    else
      level <= write_pointer + {4'd0, write} - read_pointer_core;
  end

  // READ SIDE
  logic [4:0] read_pointer;
  logic [4:0] read_gray;
  logic [4:0] write_gray_io;
  logic [4:0] write_pointer_io;

  always_ff @(posedge clk_io or negedge io_fifo_rst_n) begin
    if (!io_fifo_rst_n)
      read_pointer <= '0;
    else if (read)
      read_pointer <= read_pointer + 5'd1;
  end

  always_ff @(posedge clk_io or negedge io_fifo_rst_n) begin
    if (!io_fifo_rst_n)
      read_gray <= '0;
    else
      read_gray <= read_pointer ^ (read_pointer >> 1);
  end

  always_ff @(posedge clk_io or negedge io_fifo_rst_n) begin
    if (!io_fifo_rst_n)
      write_pointer_io <= '0;
    else
      write_pointer_io <= gray_to_binary(write_gray_io);
  end

  assign read_level = write_pointer_io - read_pointer;
  assign read_word = entry[read_pointer[3:0]];

  // The newest entry is used only while read_level is above zero, and the core never writes it then.
  assign read_tail_end = entry[write_pointer_io[3:0] - 4'd1][30];

  // POINTER SYNCHRONISERS
  sync_2ff #(.WIDTH(5)) u_read_gray_sync (
    .clk   (clk_core),
    .rst_n (core_fifo_rst_n),
    .d     (read_gray),
    .q     (read_gray_core)
  );

  sync_2ff #(.WIDTH(5)) u_write_gray_sync (
    .clk   (clk_io),
    .rst_n (io_fifo_rst_n),
    .d     (write_gray),
    .q     (write_gray_io)
  );

  // FIFO RULES
  logic full;

  assign full = (write_pointer[4] != read_pointer_core[4]) & (write_pointer[3:0] == read_pointer_core[3:0]);

  // Immediate assertions, so the file also compiles in simulators without concurrent assertions
  always @(posedge clk_core)
    if (core_fifo_rst_n) assert (!(write && full));

  always @(posedge clk_io)
    if (io_fifo_rst_n) assert (!(read && read_level == '0));

endmodule
