// Receive buffer, a two-port macro run as an asynchronous FIFO from clk_io to clk_core.
module rx_buffer (
  input  logic        clk_io,
  input  logic        io_fifo_rst_n,
  input  logic        write,
  input  logic [31:0] write_word,
  output logic        full,
  input  logic        clk_core,
  input  logic        core_fifo_rst_n,
  input  logic        test_mode,
  input  logic        read,
  output logic [31:0] read_word,
  output logic [8:0]  level,
  input  kariba_pkg::bist_bus_t bist,
  output logic        bist_fail
);

  function automatic logic [8:0] gray_to_binary(input logic [8:0] gray);
    logic [8:0] binary;
    binary[8] = gray[8];
    for (int i = 7; i >= 0; i--)
      binary[i] = binary[i + 1] ^ gray[i];
    return binary;
  endfunction

  // WRITE SIDE
  logic [8:0] write_pointer;
  logic [8:0] write_gray;
  logic [8:0] read_gray_io;
  logic [8:0] read_pointer_io;

  always_ff @(posedge clk_io or negedge io_fifo_rst_n) begin
    if (!io_fifo_rst_n)
      write_pointer <= '0;
    else if (write)
      write_pointer <= write_pointer + 9'd1;
  end

  // The Gray pointer follows one cycle after the macro write, so the word is stable before the core can see it.
  always_ff @(posedge clk_io or negedge io_fifo_rst_n) begin
    if (!io_fifo_rst_n)
      write_gray <= '0;
    else
      write_gray <= write_pointer ^ (write_pointer >> 1);
  end

  always_ff @(posedge clk_io or negedge io_fifo_rst_n) begin
    if (!io_fifo_rst_n)
      read_pointer_io <= '0;
    else
      read_pointer_io <= gray_to_binary(read_gray_io);
  end

  assign full = (write_pointer[8] != read_pointer_io[8]) & (write_pointer[7:0] == read_pointer_io[7:0]);

  // READ SIDE
  logic [8:0] read_pointer;
  logic [8:0] read_gray;
  logic [8:0] write_gray_core;
  logic [8:0] write_pointer_core;

  always_ff @(posedge clk_core or negedge core_fifo_rst_n) begin
    if (!core_fifo_rst_n)
      read_pointer <= '0;
    else if (read)
      read_pointer <= read_pointer + 9'd1;
  end

  always_ff @(posedge clk_core or negedge core_fifo_rst_n) begin
    if (!core_fifo_rst_n)
      read_gray <= '0;
    else
      read_gray <= read_pointer ^ (read_pointer >> 1);
  end

  always_ff @(posedge clk_core or negedge core_fifo_rst_n) begin
    if (!core_fifo_rst_n)
      write_pointer_core <= '0;
    else
      write_pointer_core <= gray_to_binary(write_gray_core);
  end

  // level counts a read at once and a write some cycles late, so it never overstates the content
  always_ff @(posedge clk_core or negedge core_fifo_rst_n) begin
    if (!core_fifo_rst_n)
      level <= '0;
    else
      level <= write_pointer_core - read_pointer - {8'd0, read};
  end

  // POINTER SYNCHRONISERS
  sync_2ff #(.WIDTH(9)) u_read_gray_sync (
    .clk   (clk_io),
    .rst_n (io_fifo_rst_n),
    .d     (read_gray),
    .q     (read_gray_io)
  );

  sync_2ff #(.WIDTH(9)) u_write_gray_sync (
    .clk   (clk_core),
    .rst_n (core_fifo_rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  // STORAGE
  sram_2p_256x32 u_rxb (
    .clk_write     (clk_io),
    .write_enable  (write),
    .write_address (write_pointer[7:0]),
    .write_data    (write_word),
    .clk_read      (clk_core),
    .read_rst_n    (core_fifo_rst_n),
    .test_mode     (test_mode),
    .read_enable   (read),
    .read_address  (read_pointer[7:0]),
    .read_data     (read_word),
    .bist          (bist),
    .bist_fail     (bist_fail)
  );

  // FIFO RULES
  // Immediate assertions, so the file also compiles in simulators without concurrent assertions
  always @(posedge clk_io)
    if (io_fifo_rst_n) assert (!(write && full));

  always @(posedge clk_core)
    if (core_fifo_rst_n) assert (!(read && level == '0));

endmodule
