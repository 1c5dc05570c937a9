// Complex multiply-accumulate lane with two accumulators and a rounding extract stage.
module mac_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [31:0]        operand_a,        // {I, Q}, issue cycle
  input  logic [31:0]        operand_b,
  input  logic               product_valid,
  input  logic               first,            // accumulate cycle
  input  logic               inverse,          // second accumulator
  input  logic               conj_a,
  input  logic               conj_b,
  input  logic               negate,
  input  logic [31:0]        addend,
  input  logic [4:0]         addend_shift,
  input  logic               addend_negate,
  input  logic               addend_conj,
  input  logic               extract_valid,    // extract cycle
  input  logic signed [7:0]  extract_shift,
  input  logic               extract_narrow,
  input  logic               extract_raw,
  output logic [31:0]        result,
  output logic signed [39:0] raw_i,
  output logic signed [39:0] raw_q
);

  // PARTIAL PRODUCTS
  // Each 16x16 product is split on the B operand into a signed high byte and
  // an unsigned low byte, so the first stage holds two 16x9 multipliers.
  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;

  assign a_i = operand_a[31:16];
  assign a_q = operand_a[15:0];
  assign b_i = operand_b[31:16];
  assign b_q = operand_b[15:0];

  logic signed [24:0] ii_high, qq_high, iq_high, qi_high;
  logic signed [24:0] ii_low, qq_low, iq_low, qi_low;
  logic               middle_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ii_high <= '0;
      qq_high <= '0;
      iq_high <= '0;
      qi_high <= '0;
      ii_low <= '0;
      qq_low <= '0;
      iq_low <= '0;
      qi_low <= '0;
      middle_valid <= 1'b0;
    end else begin
      ii_high <= a_i * $signed(b_i[15:8]);
      qq_high <= a_q * $signed(b_q[15:8]);
      iq_high <= a_i * $signed(b_q[15:8]);
      qi_high <= a_q * $signed(b_i[15:8]);
      ii_low <= a_i * $signed({1'b0, b_i[7:0]});
      qq_low <= a_q * $signed({1'b0, b_q[7:0]});
      iq_low <= a_i * $signed({1'b0, b_q[7:0]});
      qi_low <= a_q * $signed({1'b0, b_i[7:0]});
      middle_valid <= product_valid;
    end
  end

  // ACCUMULATE
  logic signed [39:0] product_ii, product_qq, product_iq, product_qi;
  logic signed [39:0] product_i, product_q;
  logic signed [39:0] base_i, base_q;
  logic signed [39:0] addend_i, addend_q;
  logic signed [39:0] carrier_i, carrier_q;
  logic signed [39:0] program_i, program_q;
  logic               extract_inverse;

  assign product_ii = (40'(ii_high) <<< 8) + 40'(ii_low);
  assign product_qq = (40'(qq_high) <<< 8) + 40'(qq_low);
  assign product_iq = (40'(iq_high) <<< 8) + 40'(iq_low);
  assign product_qi = (40'(qi_high) <<< 8) + 40'(qi_low);

  // conj(A) negates a_q and conj(B) negates b_q
  always_comb begin
    product_i = (conj_a ^ conj_b) ? product_ii + product_qq : product_ii - product_qq;
    product_q = (conj_b ? -product_iq : product_iq) + (conj_a ? -product_qi : product_qi);
    if (negate) begin
      product_i = -product_i;
      product_q = -product_q;
    end
  end

  always_comb begin
    addend_i = 40'($signed(addend[31:16])) <<< addend_shift;
    addend_q = 40'($signed(addend[15:0])) <<< addend_shift;
    if (addend_conj) begin
      addend_q = -addend_q;
    end
    if (addend_negate) begin
      addend_i = -addend_i;
      addend_q = -addend_q;
    end
  end

  always_comb begin
    if (first) begin
      base_i = addend_i;
      base_q = addend_q;
    end else if (inverse) begin
      base_i = program_i;
      base_q = program_q;
    end else begin
      base_i = carrier_i;
      base_q = carrier_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_i <= '0;
      carrier_q <= '0;
      program_i <= '0;
      program_q <= '0;
      extract_inverse <= 1'b0;
    end else if (middle_valid) begin
      extract_inverse <= inverse;
      if (inverse) begin
        program_i <= base_i + product_i;
        program_q <= base_q + product_q;
      end else begin
        carrier_i <= base_i + product_i;
        carrier_q <= base_q + product_q;
      end
    end
  end

  // EXTRACT
  logic signed [39:0] total_i, total_q;
  logic signed [55:0] rounded_i, rounded_q;
  logic [5:0]         right;

  assign total_i = extract_inverse ? program_i : carrier_i;
  assign total_q = extract_inverse ? program_q : carrier_q;

  // Shift (acc << 16) right by shift + 15, add one and drop a bit: this is
  // round half up for a right shift and exact for a left shift.
  assign right = 6'(extract_shift + 8'sd15);
  assign rounded_i = (((56'(total_i) <<< 16) >>> right) + 56'sd1) >>> 1;
  assign rounded_q = (((56'(total_q) <<< 16) >>> right) + 56'sd1) >>> 1;

  function automatic logic [15:0] clip(input logic signed [55:0] value, input logic narrow);
    logic signed [55:0] top;
    top = narrow ? 56'sd2047 : 56'sd32767;
    if (value > top) begin
      return 16'(top);
    end else if (value < -top - 56'sd1) begin
      return 16'(-top - 56'sd1);
    end
    return value[15:0];
  endfunction

  assign result = {clip(rounded_i, extract_narrow), clip(rounded_q, extract_narrow)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_i <= '0;
      raw_q <= '0;
    end else if (extract_valid & extract_raw) begin
      raw_i <= rounded_i[39:0];
      raw_q <= rounded_q[39:0];
    end
  end

endmodule
