// Kariba-BF chip top: pad ring around the core.
module kariba_bf (
  input  wire       clk_core,
  input  wire       clk_io,
  input  wire       spi_sck,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire       bist_mode,
  input  wire [3:0] scan_in,
  output wire [3:0] scan_out,
  input  wire [5:0] tuner0_data,
  input  wire       tuner0_valid,
  input  wire       tuner0_frame,
  input  wire [5:0] tuner1_data,
  input  wire       tuner1_valid,
  input  wire       tuner1_frame,
  input  wire [5:0] tuner2_data,
  input  wire       tuner2_valid,
  input  wire       tuner2_frame,
  input  wire [5:0] tuner3_data,
  input  wire       tuner3_valid,
  input  wire       tuner3_frame,
  output wire [6:0] dec_data,
  output wire       dec_valid,
  output wire       dec_frame,
  output wire       irq
);

  logic       pad_clk_core;
  logic       pad_clk_io;
  logic       pad_spi_sck;
  logic       pad_spi_cs_n;
  logic       pad_spi_mosi;
  logic       pad_spi_miso;
  logic       pad_rst_n;
  logic       pad_test_mode;
  logic       pad_scan_en;
  logic       pad_bist_mode;
  logic [3:0] pad_scan_in;
  logic [3:0] pad_scan_out;
  logic [5:0] pad_tuner0_data;
  logic       pad_tuner0_valid;
  logic       pad_tuner0_frame;
  logic [5:0] pad_tuner1_data;
  logic       pad_tuner1_valid;
  logic       pad_tuner1_frame;
  logic [5:0] pad_tuner2_data;
  logic       pad_tuner2_valid;
  logic       pad_tuner2_frame;
  logic [5:0] pad_tuner3_data;
  logic       pad_tuner3_valid;
  logic       pad_tuner3_frame;
  logic [6:0] pad_dec_data;
  logic       pad_dec_valid;
  logic       pad_dec_frame;
  logic       pad_irq;

  // NORTH INPUTS
  // Scan insertion connects the scan inputs, so their pads are kept.
  sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(pad_clk_core));
  sg13g2_IOPadIn u_pad_clk_io (.pad(clk_io), .p2c(pad_clk_io));
  sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck), .p2c(pad_spi_sck));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(pad_spi_cs_n));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(pad_spi_mosi));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(pad_rst_n));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(pad_test_mode));
  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(pad_scan_en));
  sg13g2_IOPadIn u_pad_bist_mode (.pad(bist_mode), .p2c(pad_bist_mode));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(pad_scan_in[0]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(pad_scan_in[1]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(pad_scan_in[2]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(pad_scan_in[3]));

  // NORTH OUTPUTS
  sg13g2_IOPadOut30mA u_pad_spi_miso (.pad(spi_miso), .c2p(pad_spi_miso));
  sg13g2_IOPadOut30mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(pad_scan_out[0]));
  sg13g2_IOPadOut30mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(pad_scan_out[1]));
  sg13g2_IOPadOut30mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(pad_scan_out[2]));
  sg13g2_IOPadOut30mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(pad_scan_out[3]));

  // WEST INPUTS
  sg13g2_IOPadIn u_pad_tuner0_data_0 (.pad(tuner0_data[0]), .p2c(pad_tuner0_data[0]));
  sg13g2_IOPadIn u_pad_tuner0_data_1 (.pad(tuner0_data[1]), .p2c(pad_tuner0_data[1]));
  sg13g2_IOPadIn u_pad_tuner0_data_2 (.pad(tuner0_data[2]), .p2c(pad_tuner0_data[2]));
  sg13g2_IOPadIn u_pad_tuner0_data_3 (.pad(tuner0_data[3]), .p2c(pad_tuner0_data[3]));
  sg13g2_IOPadIn u_pad_tuner0_data_4 (.pad(tuner0_data[4]), .p2c(pad_tuner0_data[4]));
  sg13g2_IOPadIn u_pad_tuner0_data_5 (.pad(tuner0_data[5]), .p2c(pad_tuner0_data[5]));
  sg13g2_IOPadIn u_pad_tuner0_valid (.pad(tuner0_valid), .p2c(pad_tuner0_valid));
  sg13g2_IOPadIn u_pad_tuner0_frame (.pad(tuner0_frame), .p2c(pad_tuner0_frame));
  sg13g2_IOPadIn u_pad_tuner1_data_0 (.pad(tuner1_data[0]), .p2c(pad_tuner1_data[0]));
  sg13g2_IOPadIn u_pad_tuner1_data_1 (.pad(tuner1_data[1]), .p2c(pad_tuner1_data[1]));
  sg13g2_IOPadIn u_pad_tuner1_data_2 (.pad(tuner1_data[2]), .p2c(pad_tuner1_data[2]));
  sg13g2_IOPadIn u_pad_tuner1_data_3 (.pad(tuner1_data[3]), .p2c(pad_tuner1_data[3]));
  sg13g2_IOPadIn u_pad_tuner1_data_4 (.pad(tuner1_data[4]), .p2c(pad_tuner1_data[4]));
  sg13g2_IOPadIn u_pad_tuner1_data_5 (.pad(tuner1_data[5]), .p2c(pad_tuner1_data[5]));
  sg13g2_IOPadIn u_pad_tuner1_valid (.pad(tuner1_valid), .p2c(pad_tuner1_valid));
  sg13g2_IOPadIn u_pad_tuner1_frame (.pad(tuner1_frame), .p2c(pad_tuner1_frame));

  // SOUTH INPUTS
  sg13g2_IOPadIn u_pad_tuner2_data_0 (.pad(tuner2_data[0]), .p2c(pad_tuner2_data[0]));
  sg13g2_IOPadIn u_pad_tuner2_data_1 (.pad(tuner2_data[1]), .p2c(pad_tuner2_data[1]));
  sg13g2_IOPadIn u_pad_tuner2_data_2 (.pad(tuner2_data[2]), .p2c(pad_tuner2_data[2]));
  sg13g2_IOPadIn u_pad_tuner2_data_3 (.pad(tuner2_data[3]), .p2c(pad_tuner2_data[3]));
  sg13g2_IOPadIn u_pad_tuner2_data_4 (.pad(tuner2_data[4]), .p2c(pad_tuner2_data[4]));
  sg13g2_IOPadIn u_pad_tuner2_data_5 (.pad(tuner2_data[5]), .p2c(pad_tuner2_data[5]));
  sg13g2_IOPadIn u_pad_tuner2_valid (.pad(tuner2_valid), .p2c(pad_tuner2_valid));
  sg13g2_IOPadIn u_pad_tuner2_frame (.pad(tuner2_frame), .p2c(pad_tuner2_frame));
  sg13g2_IOPadIn u_pad_tuner3_data_0 (.pad(tuner3_data[0]), .p2c(pad_tuner3_data[0]));
  sg13g2_IOPadIn u_pad_tuner3_data_1 (.pad(tuner3_data[1]), .p2c(pad_tuner3_data[1]));
  sg13g2_IOPadIn u_pad_tuner3_data_2 (.pad(tuner3_data[2]), .p2c(pad_tuner3_data[2]));
  sg13g2_IOPadIn u_pad_tuner3_data_3 (.pad(tuner3_data[3]), .p2c(pad_tuner3_data[3]));
  sg13g2_IOPadIn u_pad_tuner3_data_4 (.pad(tuner3_data[4]), .p2c(pad_tuner3_data[4]));
  sg13g2_IOPadIn u_pad_tuner3_data_5 (.pad(tuner3_data[5]), .p2c(pad_tuner3_data[5]));
  sg13g2_IOPadIn u_pad_tuner3_valid (.pad(tuner3_valid), .p2c(pad_tuner3_valid));
  sg13g2_IOPadIn u_pad_tuner3_frame (.pad(tuner3_frame), .p2c(pad_tuner3_frame));

  // EAST OUTPUTS
  sg13g2_IOPadOut30mA u_pad_dec_data_0 (.pad(dec_data[0]), .c2p(pad_dec_data[0]));
  sg13g2_IOPadOut30mA u_pad_dec_data_1 (.pad(dec_data[1]), .c2p(pad_dec_data[1]));
  sg13g2_IOPadOut30mA u_pad_dec_data_2 (.pad(dec_data[2]), .c2p(pad_dec_data[2]));
  sg13g2_IOPadOut30mA u_pad_dec_data_3 (.pad(dec_data[3]), .c2p(pad_dec_data[3]));
  sg13g2_IOPadOut30mA u_pad_dec_data_4 (.pad(dec_data[4]), .c2p(pad_dec_data[4]));
  sg13g2_IOPadOut30mA u_pad_dec_data_5 (.pad(dec_data[5]), .c2p(pad_dec_data[5]));
  sg13g2_IOPadOut30mA u_pad_dec_data_6 (.pad(dec_data[6]), .c2p(pad_dec_data[6]));
  sg13g2_IOPadOut30mA u_pad_dec_valid (.pad(dec_valid), .c2p(pad_dec_valid));
  sg13g2_IOPadOut30mA u_pad_dec_frame (.pad(dec_frame), .c2p(pad_dec_frame));
  sg13g2_IOPadOut30mA u_pad_irq (.pad(irq), .c2p(pad_irq));

  // SUPPLY PADS
  // The flow connects every pad's supply pins.
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();

  // CORE
  kariba_core u_core (
    .clk_core     (pad_clk_core),
    .clk_io       (pad_clk_io),
    .spi_sck      (pad_spi_sck),
    .spi_cs_n     (pad_spi_cs_n),
    .spi_mosi     (pad_spi_mosi),
    .spi_miso     (pad_spi_miso),
    .rst_n        (pad_rst_n),
    .test_mode    (pad_test_mode),
    .scan_en      (pad_scan_en),
    .bist_mode    (pad_bist_mode),
    .scan_in      (pad_scan_in),
    .scan_out     (pad_scan_out),
    .tuner0_data  (pad_tuner0_data),
    .tuner0_valid (pad_tuner0_valid),
    .tuner0_frame (pad_tuner0_frame),
    .tuner1_data  (pad_tuner1_data),
    .tuner1_valid (pad_tuner1_valid),
    .tuner1_frame (pad_tuner1_frame),
    .tuner2_data  (pad_tuner2_data),
    .tuner2_valid (pad_tuner2_valid),
    .tuner2_frame (pad_tuner2_frame),
    .tuner3_data  (pad_tuner3_data),
    .tuner3_valid (pad_tuner3_valid),
    .tuner3_frame (pad_tuner3_frame),
    .dec_data     (pad_dec_data),
    .dec_valid    (pad_dec_valid),
    .dec_frame    (pad_dec_frame),
    .irq          (pad_irq)
  );

endmodule
