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
  logic [LANES-1:0]       product_valid;
  logic [LANES-1:0]       conj_a;
  logic [LANES-1:0]       conj_b;
  logic [LANES-1:0]       negate;
  logic [LANES-1:0][31:0] addend;
  logic [LANES-1:0][1:0]  addend_shift;
  logic [LANES-1:0]       addend_negate;
  logic [LANES-1:0]       addend_conj;
  logic [LANES-1:0]       first;
  logic [LANES-1:0]       inverse;
  logic [LANES-1:0]       extract_valid;
  logic [LANES-1:0][7:0]  extract_shift;
  logic [LANES-1:0]       extract_narrow;
  logic [LANES-1:0]       extract_raw;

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
    .product_valid  (product_valid),
    .first          (first),
    .inverse        (inverse),
    .conj_a         (conj_a),
    .conj_b         (conj_b),
    .negate         (negate),
    .addend         (addend),
    .addend_shift   (addend_shift),
    .addend_negate  (addend_negate),
    .addend_conj    (addend_conj),
    .extract_valid  (extract_valid),
    .extract_shift  (extract_shift),
    .extract_narrow (extract_narrow),
    .extract_raw    (extract_raw),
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
      .first          (first[lane]),
      .inverse        (inverse[lane]),
      .conj_a         (conj_a[lane]),
      .conj_b         (conj_b[lane]),
      .negate         (negate[lane]),
      .addend         (addend[lane]),
      .addend_shift   (addend_shift[lane]),
      .addend_negate  (addend_negate[lane]),
      .addend_conj    (addend_conj[lane]),
      .extract_valid  (extract_valid[lane]),
      .extract_shift  ($signed(extract_shift[lane])),
      .extract_narrow (extract_narrow[lane]),
      .extract_raw    (extract_raw[lane]),
      .result         (result[lane]),
      .raw_i          (raw_i[lane]),
      .raw_q          (raw_q[lane])
    );
  end

endmodule
