// Complex multiply-accumulate lane with two accumulators and a rounding extract stage.
module mac_lane
  import lane_microcode_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [31:0]        operand_a,        // {I, Q}, issue cycle
  input  logic [31:0]        operand_b,
  input  logic               product_valid,
  input  logic               conj_a,
  input  logic               conj_b,
  input  logic               negate,
  input  logic [31:0]        addend,
  input  logic [2:0]         addend_shift,     // one-hot over ADDEND_SHIFT
  input  logic               addend_negate,
  input  logic               addend_conj,
  input  logic               first,            // accumulate cycle
  input  logic               inverse,          // product of the inverse program
  input  logic [11:0]        shift_select_i,   // extract cycle
  input  logic [11:0]        shift_select_q,
  input  logic [5:0]         extract_window,
  input  logic               extract_narrow,
  input  logic               raw_write,
  input  logic               raw_round,
  output logic [31:0]        result,
  output logic signed [39:0] raw_i,
  output logic signed [39:0] raw_q
);

  // carry-save step, three operands to two
  function automatic logic [79:0] compress(input logic [39:0] first_term, input logic [39:0] second_term,
                                           input logic [39:0] third_term);
    logic [39:0] sum_bits;
    logic [39:0] carry_bits;
    sum_bits = first_term ^ second_term ^ third_term;
    carry_bits = (first_term & second_term) | (first_term & third_term) | (second_term & third_term);
    return {carry_bits[38:0], 1'b0, sum_bits};
  endfunction

  // Radix-4 Booth rows of a * b, negated when minus is set. Each row is
  // 16 bits plus its inverted sign bit, and the sign extensions of all rows
  // are folded into one constant. The +1 of a negative digit rides in the
  // free low bits of the next row; the last one is returned in bit 8.
  function automatic logic [8:0][39:0] booth_rows(input logic signed [15:0] a, input logic [15:0] b,
                                                  input logic minus);
    logic [16:0]      multiple;
    logic [16:0]      row;
    logic [2:0]       digit;
    logic             one;
    logic             two;
    logic [7:0]       negative;
    logic [8:0][39:0] rows;
    rows = '0;
    for (int j = 0; j < 8; j++) begin
      digit = {b[2*j+1], b[2*j], (j == 0) ? 1'b0 : b[2*j-1]};
      one = digit[1] ^ digit[0];
      two = (digit == 3'b011) || (digit == 3'b100);
      negative[j] = digit[2] ^ minus;
      multiple = one ? 17'($signed(a)) : two ? {a, 1'b0} : 17'd0;
      row = negative[j] ? ~multiple : multiple;
      rows[j] = 40'({~row[16], row[15:0]}) << (2 * j);
      if (j > 0) begin
        rows[j][2*j-2] = negative[j-1];
      end
    end
    rows[8][0] = negative[7];
    return rows;
  endfunction

  // -2 x sum of 2^(16 + 2j), the sign extensions of both products
  localparam logic [39:0] SIGN_FOLD = 40'hFF_5556_0000;

  // a_one b_one + a_two b_two + addend as six carry-save rows, modulo 2^40
  function automatic logic [5:0][39:0] product_pair(input logic [15:0] a_one, input logic [15:0] b_one,
                                               input logic minus_one, input logic [15:0] a_two,
                                               input logic [15:0] b_two, input logic minus_two,
                                               input logic [39:0] addend_row, input logic addend_one);
    logic [8:0][39:0]  rows_one;
    logic [8:0][39:0]  rows_two;
    logic [39:0]       constant_row;
    logic [17:0][39:0] level_zero;
    logic [11:0][39:0] level_one;
    logic [7:0][39:0]  level_two;
    logic [5:0][39:0]  level_three;
    rows_one = booth_rows(a_one, b_one, minus_one);
    rows_two = booth_rows(a_two, b_two, minus_two);
    // the two last digit corrections add at bit 14, below the constant
    constant_row = SIGN_FOLD;
    constant_row[14] = rows_one[8][0] ^ rows_two[8][0];
    constant_row[15] = rows_one[8][0] & rows_two[8][0];
    constant_row[0] = addend_one;
    level_zero = {addend_row, constant_row, rows_two[7:0], rows_one[7:0]};
    for (int n = 0; n < 6; n++) begin
      {level_one[2*n+1], level_one[2*n]} = compress(level_zero[3*n], level_zero[3*n+1], level_zero[3*n+2]);
    end
    for (int n = 0; n < 4; n++) begin
      {level_two[2*n+1], level_two[2*n]} = compress(level_one[3*n], level_one[3*n+1], level_one[3*n+2]);
    end
    {level_three[1], level_three[0]} = compress(level_two[0], level_two[1], level_two[2]);
    {level_three[3], level_three[2]} = compress(level_two[3], level_two[4], level_two[5]);
    level_three[4] = level_two[6];
    level_three[5] = level_two[7];
    return level_three;
  endfunction

  // PRODUCTS
  // I = +-ii -+ qq and Q = +-iq +-qi, each with its part of the addend, leave
  // the issue cycle as six carry-save rows. The last three levels of the tree
  // run in the accumulate cycle, whose adder is a kept prefix tree.
  logic [15:0] a_i;
  logic [15:0] a_q;
  logic [15:0] b_i;
  logic [15:0] b_q;
  logic        minus_ii, minus_qq, minus_iq, minus_qi;
  logic        minus_addend_i, minus_addend_q;
  logic [39:0] addend_i, addend_q;

  assign a_i = operand_a[31:16];
  assign a_q = operand_a[15:0];
  assign b_i = operand_b[31:16];
  assign b_q = operand_b[15:0];
  assign minus_ii = negate;
  assign minus_qq = negate ^ ~(conj_a ^ conj_b);
  assign minus_iq = negate ^ conj_b;
  assign minus_qi = negate ^ conj_a;
  assign minus_addend_i = addend_negate;
  assign minus_addend_q = addend_negate ^ addend_conj;

  always_comb begin
    addend_i = '0;
    addend_q = '0;
    for (int n = 0; n < 3; n++) begin
      addend_i |= {40{addend_shift[n]}} & (40'($signed(addend[31:16])) <<< ADDEND_SHIFT[n]);
      addend_q |= {40{addend_shift[n]}} & (40'($signed(addend[15:0])) <<< ADDEND_SHIFT[n]);
    end
  end

  logic [5:0][39:0] product_rows_i;
  logic [5:0][39:0] product_rows_q;
  logic             middle_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_rows_i <= '0;
      product_rows_q <= '0;
      middle_valid <= 1'b0;
    end else begin
      product_rows_i <= product_pair(a_i, b_i, minus_ii, a_q, b_q, minus_qq,
                                     minus_addend_i ? ~addend_i : addend_i, minus_addend_i);
      product_rows_q <= product_pair(a_i, b_q, minus_iq, a_q, b_i, minus_qi,
                                     minus_addend_q ? ~addend_q : addend_q, minus_addend_q);
      middle_valid <= product_valid;
    end
  end

  // ACCUMULATE
  // The sum just formed always goes to latest, so the extract reads a register
  // without a select. When the accumulation switches between the carrier and
  // the inverse program, the other running sum is parked.
  logic signed [39:0] latest_i, latest_q;
  logic signed [39:0] parked_i, parked_q;
  logic               latest_inverse;
  logic               swap;
  logic               keep_latest;
  logic               keep_parked;
  logic signed [39:0] base_i, base_q;
  logic [39:0]        total_sum_i, total_sum_q;
  logic [79:0]        left_i, left_q;
  logic [79:0]        right_i, right_q;
  logic [79:0]        folded_i, folded_q;
  logic [79:0]        reduced_i, reduced_q;
  logic [79:0]        merged_i, merged_q;

  assign swap = inverse ^ latest_inverse;
  assign keep_latest = ~first & ~swap;
  assign keep_parked = ~first & swap;
  assign base_i = ({40{keep_latest}} & latest_i) | ({40{keep_parked}} & parked_i);
  assign base_q = ({40{keep_latest}} & latest_q) | ({40{keep_parked}} & parked_q);

  // the products' own rows first, so the accumulator joins at the last level
  assign left_i = compress(product_rows_i[0], product_rows_i[1], product_rows_i[2]);
  assign left_q = compress(product_rows_q[0], product_rows_q[1], product_rows_q[2]);
  assign right_i = compress(product_rows_i[3], product_rows_i[4], product_rows_i[5]);
  assign right_q = compress(product_rows_q[3], product_rows_q[4], product_rows_q[5]);
  assign folded_i = compress(left_i[39:0], left_i[79:40], right_i[39:0]);
  assign folded_q = compress(left_q[39:0], left_q[79:40], right_q[39:0]);
  assign reduced_i = compress(folded_i[39:0], folded_i[79:40], right_i[79:40]);
  assign reduced_q = compress(folded_q[39:0], folded_q[79:40], right_q[79:40]);
  assign merged_i = compress(reduced_i[39:0], reduced_i[79:40], base_i);
  assign merged_q = compress(reduced_q[39:0], reduced_q[79:40], base_q);
  lane_adder u_add_i (.left (merged_i[39:0]), .right (merged_i[79:40]), .carry_in (1'b0), .sum (total_sum_i));
  lane_adder u_add_q (.left (merged_q[39:0]), .right (merged_q[79:40]), .carry_in (1'b0), .sum (total_sum_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latest_i <= '0;
      latest_q <= '0;
      parked_i <= '0;
      parked_q <= '0;
      latest_inverse <= 1'b0;
    end else if (middle_valid) begin
      latest_i <= total_sum_i;
      latest_q <= total_sum_q;
      latest_inverse <= inverse;
      if (swap) begin
        parked_i <= latest_i;
        parked_q <= latest_q;
      end
    end
  end

  // EXTRACT
  // The result is (v + 1) >> 1 with v = acc 2^(1 - shift), which rounds half
  // up for a right shift and is exact for a left shift. Only 19 bits of v are
  // formed; a value that needs more saturates by the sign of the sum.
  logic [38:0] keep_mask;

  always_comb begin
    for (int bit_index = 0; bit_index < 39; bit_index++) begin
      keep_mask[bit_index] = (bit_index >= int'(extract_window));
    end
  end

  // Bits shift + 15 up of {total, 16'd0}, sign-filled, in three levels of
  // four-way selects on the one-hot groups of the shift amount.
  function automatic logic [18:0] extract_field(input logic signed [39:0] total, input logic [11:0] select);
    logic [81:0] extended;
    logic [33:0] coarse;
    logic [21:0] fine;
    logic [18:0] field;
    extended = {{26{total[39]}}, total, 16'd0};
    coarse = '0;
    fine = '0;
    field = '0;
    for (int n = 0; n < 4; n++) begin
      coarse |= {34{select[8 + n]}} & extended[16 * n +: 34];
    end
    for (int n = 0; n < 4; n++) begin
      fine |= {22{select[4 + n]}} & coarse[4 * n +: 22];
    end
    for (int n = 0; n < 4; n++) begin
      field |= {19{select[n]}} & fine[n +: 19];
    end
    return field;
  endfunction

  // the increment of (v + 1) >> 1 is a kept prefix tree as well
  function automatic logic [15:0] extract_saturate(input logic signed [39:0] total, input logic [18:0] incremented,
                                                   input logic [38:0] mask, input logic narrow);
    logic signed [18:0] rounded;
    logic               overflow;
    logic               fits;
    rounded = $signed(incremented) >>> 1;
    overflow = |((total[38:0] ^ total[39:1]) & mask);
    fits = narrow ? (&rounded[18:11] | ~|rounded[18:11]) : (&rounded[18:15] | ~|rounded[18:15]);
    if (overflow || !fits) begin
      if (overflow ? total[39] : rounded[18]) begin
        return narrow ? 16'hF800 : 16'h8000;
      end
      return narrow ? 16'h07FF : 16'h7FFF;
    end
    return rounded[15:0];
  endfunction

  logic [18:0] field_i, field_q;
  logic [18:0] incremented_i, incremented_q;

  assign field_i = extract_field(latest_i, shift_select_i);
  assign field_q = extract_field(latest_q, shift_select_q);

  lane_adder #(.WIDTH (19)) u_round_i (.left (field_i), .right ('0), .carry_in (1'b1), .sum (incremented_i));
  lane_adder #(.WIDTH (19)) u_round_q (.left (field_q), .right ('0), .carry_in (1'b1), .sum (incremented_q));

  assign result = {extract_saturate(latest_i, incremented_i, keep_mask, extract_narrow),
                   extract_saturate(latest_q, incremented_q, keep_mask, extract_narrow)};

  // RAW RESULTS
  // rounded by 0 or 8 bits, ((acc >> 7) + 1) >> 1 for the latter
  logic [33:0] raw_sum_i, raw_sum_q;

  lane_adder #(.WIDTH (34)) u_raw_i (.left ({latest_i[39], latest_i[39:7]}), .right ('0), .carry_in (1'b1),
                                     .sum (raw_sum_i));
  lane_adder #(.WIDTH (34)) u_raw_q (.left ({latest_q[39], latest_q[39:7]}), .right ('0), .carry_in (1'b1),
                                     .sum (raw_sum_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_i <= '0;
      raw_q <= '0;
    end else if (raw_write) begin
      raw_i <= raw_round ? 40'($signed(raw_sum_i[33:1])) : latest_i;
      raw_q <= raw_round ? 40'($signed(raw_sum_q[33:1])) : latest_q;
    end
  end

endmodule

// Sklansky prefix adder. The levels are kept nets, so the technology mapping
// cannot fold the tree back into a ripple carry.
module lane_adder #(
  parameter int WIDTH = 40
) (
  input  logic [WIDTH-1:0] left,
  input  logic [WIDTH-1:0] right,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  (* keep *) logic [LEVELS:0][WIDTH-1:0] generate_level;
  (* keep *) logic [LEVELS:0][WIDTH-1:0] propagate_level;

  assign generate_level[0] = (left & right) | {{(WIDTH - 1){1'b0}}, (left[0] ^ right[0]) & carry_in};
  assign propagate_level[0] = left ^ right;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index & (1 << level)) begin : g_merge
        localparam int SOURCE = ((bit_index >> level) << level) - 1;
        assign generate_level[level + 1][bit_index] = generate_level[level][bit_index]
                                                    | (propagate_level[level][bit_index] & generate_level[level][SOURCE]);
        assign propagate_level[level + 1][bit_index] = propagate_level[level][bit_index]
                                                     & propagate_level[level][SOURCE];
      end else begin : g_pass
        assign generate_level[level + 1][bit_index] = generate_level[level][bit_index];
        assign propagate_level[level + 1][bit_index] = propagate_level[level][bit_index];
      end
    end
  end

  assign sum = propagate_level[0] ^ {generate_level[LEVELS][WIDTH-2:0], carry_in};

endmodule
