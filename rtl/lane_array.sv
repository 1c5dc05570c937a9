// Complex multiply-accumulate lanes with the operand crossbar and registered microcode table.
module lane_array
  import lane_microcode_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [3:0]                      phase,          // slot phase
  input  logic                            run,            // inverse program running
  input  logic [5:0]                      step,           // interval of the inverse program
  input  logic [SOURCES-1:0][31:0]        operand,
  input  logic [EXPONENTS-1:0][7:0]       exponent,
  output logic [LANES-1:0][31:0]          result,         // extract cycle
  output logic [DESTINATIONS-1:0]         write,          // lane_of() names the lane
  output logic [LANES-1:0][39:0]          raw_i,          // cycle after the extract
  output logic [LANES-1:0][39:0]          raw_q
);

  // MICROCODE AND CROSSBAR
  logic [LANES-1:0][31:0] operand_a;
  logic [LANES-1:0][31:0] operand_b;
  logic [LANES-1:0][31:0] addend;
  logic [LANES-1:0]       product_valid;
  logic [LANES-1:0]       conj_a;
  logic [LANES-1:0]       conj_b;
  logic [LANES-1:0]       negate;
  logic [LANES-1:0][2:0]  addend_shift;
  logic [LANES-1:0]       addend_negate;
  logic [LANES-1:0]       addend_conj;
  logic [LANES-1:0]       first;
  logic [LANES-1:0]       inverse;
  logic [LANES-1:0][11:0] shift_select_i;
  logic [LANES-1:0][11:0] shift_select_q;
  logic [LANES-1:0][5:0]  extract_window;
  logic [LANES-1:0]       extract_narrow;
  logic [LANES-1:0]       raw_write;
  logic [LANES-1:0]       raw_round;

  lane_microcode #(
    .LANES (LANES)
  ) u_microcode (
    .clk            (clk),
    .rst_n          (rst_n),
    .run            (run),
    .step           (step),
    .phase          (phase),
    .operand        (operand),
    .exponent       (exponent),
    .operand_a      (operand_a),
    .operand_b      (operand_b),
    .addend         (addend),
    .product_valid  (product_valid),
    .conj_a         (conj_a),
    .conj_b         (conj_b),
    .negate         (negate),
    .addend_shift   (addend_shift),
    .addend_negate  (addend_negate),
    .addend_conj    (addend_conj),
    .first          (first),
    .inverse        (inverse),
    .shift_select_i (shift_select_i),
    .shift_select_q (shift_select_q),
    .extract_window (extract_window),
    .extract_narrow (extract_narrow),
    .raw_write      (raw_write),
    .raw_round      (raw_round),
    .write          (write)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mac_lane u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .operand_a      (operand_a[lane]),
      .operand_b      (operand_b[lane]),
      .product_valid  (product_valid[lane]),
      .conj_a         (conj_a[lane]),
      .conj_b         (conj_b[lane]),
      .negate         (negate[lane]),
      .addend         (addend[lane]),
      .addend_shift   (addend_shift[lane]),
      .addend_negate  (addend_negate[lane]),
      .addend_conj    (addend_conj[lane]),
      .first          (first[lane]),
      .inverse        (inverse[lane]),
      .shift_select_i (shift_select_i[lane]),
      .shift_select_q (shift_select_q[lane]),
      .extract_window (extract_window[lane]),
      .extract_narrow (extract_narrow[lane]),
      .raw_write      (raw_write[lane]),
      .raw_round      (raw_round[lane]),
      .result         (result[lane]),
      .raw_i          (raw_i[lane]),
      .raw_q          (raw_q[lane])
    );
  end

endmodule
