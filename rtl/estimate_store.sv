// Channel estimates of all carriers in six single-port macros, two branches per word.
module estimate_store (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  read,            // carrier context cycle
  input  logic [10:0]           read_carrier,
  output logic [127:0]          read_estimate,   // second cycle after the read, branch b at [32*b +: 32]
  output logic [10:0]           read_location,   // {pair, address} of the read, for the write-back
  input  logic                  write,
  input  logic [10:0]           write_location,
  input  logic [127:0]          write_estimate,
  input  kariba_pkg::bist_bus_t bist,
  output logic [5:0]            bist_fail
);

  // ADDRESS AND PAIR
  // k div 3 as (k x 683) >> 11, exact for k below 1,536. The write-back
  // reuses the location that the carrier context carried from the read.
  logic [8:0]  read_address;
  logic [1:0]  read_pair;
  logic [8:0]  write_address;
  logic [1:0]  write_pair;
  logic [21:0] read_product;

  assign read_product = read_carrier * 11'd683;
  assign read_address = read_product[19:11];
  assign read_pair = 2'(read_carrier - 11'(read_address) * 11'd3);
  assign read_location = {read_pair, read_address};
  assign write_address = write_location[8:0];
  assign write_pair = write_location[10:9];

  // MACROS
  logic [5:0][63:0] macro_data;
  logic [5:0]       macro_enable;
  logic [5:0]       macro_write;
  logic [8:0]       macro_address;

  assign macro_address = write ? write_address : read_address;

  for (genvar m = 0; m < 6; m++) begin : g_select
    assign macro_write[m] = write & (write_pair == 2'(m / 2));
    assign macro_enable[m] = macro_write[m] | (read & (read_pair == 2'(m / 2)));
  end

  sram_1p_512x64 u_est0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address),
    .write_data (write_estimate[63:0]),
    .read_data  (macro_data[0]),
    .bist       (bist),
    .bist_fail  (bist_fail[0])
  );

  sram_1p_512x64 u_est1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address),
    .write_data (write_estimate[127:64]),
    .read_data  (macro_data[1]),
    .bist       (bist),
    .bist_fail  (bist_fail[1])
  );

  sram_1p_512x64 u_est2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .enable     (macro_enable[2]),
    .write      (macro_write[2]),
    .address    (macro_address),
    .write_data (write_estimate[63:0]),
    .read_data  (macro_data[2]),
    .bist       (bist),
    .bist_fail  (bist_fail[2])
  );

  sram_1p_512x64 u_est3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .enable     (macro_enable[3]),
    .write      (macro_write[3]),
    .address    (macro_address),
    .write_data (write_estimate[127:64]),
    .read_data  (macro_data[3]),
    .bist       (bist),
    .bist_fail  (bist_fail[3])
  );

  sram_1p_512x64 u_est4 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .enable     (macro_enable[4]),
    .write      (macro_write[4]),
    .address    (macro_address),
    .write_data (write_estimate[63:0]),
    .read_data  (macro_data[4]),
    .bist       (bist),
    .bist_fail  (bist_fail[4])
  );

  sram_1p_512x64 u_est5 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .enable     (macro_enable[5]),
    .write      (macro_write[5]),
    .address    (macro_address),
    .write_data (write_estimate[127:64]),
    .read_data  (macro_data[5]),
    .bist       (bist),
    .bist_fail  (bist_fail[5])
  );

  // READ PAIR
  // One-hot, with a kept copy per branch, so the select of the 128 read bits
  // does not hang on one flop.
  for (genvar b = 0; b < 4; b++) begin : g_pair
    logic [2:0] pair_select;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_select <= 3'b001;
      end else if (read) begin
        pair_select <= 3'b001 << read_pair;
      end
    end

    always_comb begin
      read_estimate[32*b +: 32] = '0;
      for (int p = 0; p < 3; p++) begin
        read_estimate[32*b +: 32] = read_estimate[32*b +: 32]
                                  | ({32{pair_select[p]}} & macro_data[2*p + b/2][32*(b%2) +: 32]);
      end
    end
  end

endmodule
