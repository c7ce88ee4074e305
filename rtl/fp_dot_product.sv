// Exact dot product of decoded operand pairs, as a sign, magnitude and exponent.
//
// Stage 1 forms the exact products and marks the largest exponent among the
// nonzero ones. Stage 2 places every product in the 24-bit window below that
// exponent, truncating its magnitude, and reduces the signed terms to two
// vectors. Stage 3 adds them and counts the leading zeros of the magnitude,
// and is left unregistered so that the caller can share its output register.

module fp_dot_product #(
  parameter int TERMS             = 4,
  parameter int LEFT_EXPONENT     = 5,
  parameter int LEFT_SIGNIFICAND  = 4,
  parameter int RIGHT_EXPONENT    = 5,
  parameter int RIGHT_SIGNIFICAND = 4,
  parameter int WIDTH             = 26
) (
  input  logic                                clk,

  input  logic [TERMS-1:0]                    left_sign,
  input  logic [TERMS*LEFT_EXPONENT-1:0]      left_exponent,
  input  logic [TERMS*LEFT_SIGNIFICAND-1:0]   left_significand,
  input  logic [TERMS-1:0]                    left_zero,
  input  logic [TERMS-1:0]                    left_infinite,
  input  logic [TERMS-1:0]                    left_nan,
  input  logic [TERMS-1:0]                    right_sign,
  input  logic [TERMS*RIGHT_EXPONENT-1:0]     right_exponent,
  input  logic [TERMS*RIGHT_SIGNIFICAND-1:0]  right_significand,
  input  logic [TERMS-1:0]                    right_zero,
  input  logic [TERMS-1:0]                    right_infinite,
  input  logic [TERMS-1:0]                    right_nan,
  input  logic [9:0]                          exponent_offset,

  output logic                                sign,
  output logic [WIDTH-1:0]                    magnitude,
  output logic [4:0]                          leading_zeros,
  output logic [9:0]                          exponent,
  output logic                                zero,
  output logic                                infinite,
  output logic                                nan
);

  localparam int PRODUCT  = LEFT_SIGNIFICAND + RIGHT_SIGNIFICAND;
  localparam int SCALE    = (LEFT_EXPONENT > RIGHT_EXPONENT ? LEFT_EXPONENT : RIGHT_EXPONENT) + 1;
  localparam int WINDOW   = 24;
  localparam int VECTOR   = WIDTH + 1;

  // Stage 1: products and the largest exponent

  logic [TERMS-1:0][PRODUCT-1:0] product;
  logic [TERMS-1:0][SCALE-1:0]   product_exponent;
  logic [TERMS-1:0]   product_sign;
  logic [TERMS-1:0]   product_nan;
  logic [TERMS-1:0]   product_infinite;
  logic [TERMS-1:0]   largest_term;
  logic               any_nan;
  logic               positive_infinite;
  logic               negative_infinite;

  always_comb begin
    for (int k = 0; k < TERMS; k++) begin
      product[k] = PRODUCT'(left_significand[k*LEFT_SIGNIFICAND +: LEFT_SIGNIFICAND])
                 * PRODUCT'(right_significand[k*RIGHT_SIGNIFICAND +: RIGHT_SIGNIFICAND]);
      // a zero product takes exponent 0, below every nonzero one
      if (left_zero[k] || right_zero[k]) begin
        product_exponent[k] = '0;
      end else begin
        product_exponent[k] = SCALE'(left_exponent[k*LEFT_EXPONENT +: LEFT_EXPONENT])
                            + SCALE'(right_exponent[k*RIGHT_EXPONENT +: RIGHT_EXPONENT]);
      end
      product_sign[k]     = left_sign[k] ^ right_sign[k];
      product_nan[k]      = left_nan[k] | right_nan[k]
                          | (left_infinite[k] & right_zero[k])
                          | (left_zero[k] & right_infinite[k]);
      product_infinite[k] = (left_infinite[k] | right_infinite[k]) & !product_nan[k];
    end
  end

  // One comparator a pair. Ties go to the lower term.
  always_comb begin
    logic higher;
    largest_term = '1;
    for (int k = 1; k < TERMS; k++) begin
      for (int j = 0; j < TERMS - 1; j++) begin
        if (j < k) begin
          higher          = product_exponent[k] > product_exponent[j];
          largest_term[k] = largest_term[k] & higher;
          largest_term[j] = largest_term[j] & !higher;
        end
      end
    end
  end

  assign any_nan           = |product_nan;
  assign positive_infinite = |(product_infinite & ~product_sign);
  assign negative_infinite = |(product_infinite & product_sign);

  logic [TERMS-1:0][PRODUCT-1:0] product_q;
  logic [TERMS-1:0][SCALE-1:0]   product_exponent_q;
  logic [TERMS-1:0]   product_sign_q;
  logic [TERMS-1:0]   largest_term_q;
  logic [9:0]         offset_q;
  logic               nan_q;
  logic               infinite_q;
  logic               infinite_sign_q;

  always_ff @(posedge clk) begin
    product_q          <= product;
    product_exponent_q <= product_exponent;
    product_sign_q     <= product_sign;
    largest_term_q     <= largest_term;
    offset_q           <= exponent_offset;
    nan_q              <= any_nan | (positive_infinite & negative_infinite);
    infinite_q         <= positive_infinite | negative_infinite;
    infinite_sign_q    <= negative_infinite;
  end

  // Stage 2: window and carry-save sum
  // Signs are taken relative to term 0, so term 0 is never negated and the
  // other negations fit the free carry positions and the carry-in.

  logic [SCALE-1:0]  largest;
  logic [TERMS-1:0][WINDOW-1:0] aligned;
  logic [TERMS-1:0]  flip;
  logic [TERMS-1:0][VECTOR-1:0] term;
  logic [VECTOR-1:0] partial_sum;
  logic [VECTOR-1:0] partial_carry;
  logic              carry_in;

  always_comb begin
    largest = '0;
    for (int k = 0; k < TERMS; k++) begin
      largest = largest | (product_exponent_q[k] & {SCALE{largest_term_q[k]}});
    end
  end

  always_comb begin
    logic [SCALE-1:0] distance;
    for (int k = 0; k < TERMS; k++) begin
      distance   = largest - product_exponent_q[k];
      aligned[k] = {product_q[k], {(WINDOW-PRODUCT){1'b0}}} >> distance;
      flip[k]    = (k != 0) && (product_sign_q[k] ^ product_sign_q[0]);
      term[k]    = flip[k] ? ~VECTOR'(aligned[k]) : VECTOR'(aligned[k]);
    end
  end

  // Each row of full adders leaves bit 0 of its carry free for a negation.
  if (TERMS == 4) begin : g_four
    logic [VECTOR-1:0] sum_a;
    logic [VECTOR-1:0] carry_a;

    carry_save_row #(.WIDTH(VECTOR)) u_row_a (
      .a (term[0]), .b (term[1]), .c (term[2]), .fill (flip[1]),
      .sum (sum_a), .carry (carry_a)
    );
    carry_save_row #(.WIDTH(VECTOR)) u_row_b (
      .a (sum_a), .b (carry_a), .c (term[3]), .fill (flip[2]),
      .sum (partial_sum), .carry (partial_carry)
    );

    assign carry_in = flip[3];
  end else begin : g_eight
    logic [VECTOR-1:0] sum_a, carry_a;
    logic [VECTOR-1:0] sum_b, carry_b;
    logic [VECTOR-1:0] sum_c, carry_c;
    logic [VECTOR-1:0] sum_d, carry_d;
    logic [VECTOR-1:0] sum_e, carry_e;

    carry_save_row #(.WIDTH(VECTOR)) u_row_a (
      .a (term[0]), .b (term[1]), .c (term[2]), .fill (flip[1]),
      .sum (sum_a), .carry (carry_a)
    );
    carry_save_row #(.WIDTH(VECTOR)) u_row_b (
      .a (term[3]), .b (term[4]), .c (term[5]), .fill (flip[2]),
      .sum (sum_b), .carry (carry_b)
    );
    carry_save_row #(.WIDTH(VECTOR)) u_row_c (
      .a (sum_a), .b (carry_a), .c (sum_b), .fill (flip[3]),
      .sum (sum_c), .carry (carry_c)
    );
    carry_save_row #(.WIDTH(VECTOR)) u_row_d (
      .a (carry_b), .b (term[6]), .c (term[7]), .fill (flip[4]),
      .sum (sum_d), .carry (carry_d)
    );
    carry_save_row #(.WIDTH(VECTOR)) u_row_e (
      .a (sum_c), .b (carry_c), .c (sum_d), .fill (flip[5]),
      .sum (sum_e), .carry (carry_e)
    );
    carry_save_row #(.WIDTH(VECTOR)) u_row_f (
      .a (sum_e), .b (carry_e), .c (carry_d), .fill (flip[6]),
      .sum (partial_sum), .carry (partial_carry)
    );

    assign carry_in = flip[7];
  end

  logic [VECTOR-1:0] partial_sum_q;
  logic [VECTOR-1:0] partial_carry_q;
  logic              carry_in_q;
  logic              reference_sign_q;
  logic [9:0]        exponent_q;
  logic              nan_2q;
  logic              infinite_2q;
  logic              infinite_sign_2q;

  always_ff @(posedge clk) begin
    partial_sum_q    <= partial_sum;
    partial_carry_q  <= partial_carry;
    carry_in_q       <= carry_in;
    reference_sign_q <= product_sign_q[0];
    exponent_q       <= 10'(largest) + offset_q;
    nan_2q           <= nan_q;
    infinite_2q      <= infinite_q;
    infinite_sign_2q <= infinite_sign_q;
  end

  // Stage 3: sum, magnitude and leading zeros
  // The total less one comes from the same vectors, so a negative total
  // gives its magnitude as ~(total - 1) without a second carry chain after
  // the first.

  logic [VECTOR-1:0] total;
  logic [WIDTH-1:0]  total_less;
  logic [WIDTH-2:0]  either;
  logic              negative;
  logic [4:0]        count_positive;
  logic [4:0]        count_negative;
  logic              empty;

  assign total      = partial_sum_q + partial_carry_q + VECTOR'(carry_in_q);
  assign either     = partial_sum_q[WIDTH-2:0] | partial_carry_q[WIDTH-2:0];
  assign total_less = ~(partial_sum_q[WIDTH-1:0] ^ partial_carry_q[WIDTH-1:0]) + {either, 1'b0} + WIDTH'(carry_in_q);
  assign negative   = total[VECTOR-1];
  assign magnitude  = negative ? ~total_less : total[WIDTH-1:0];

  // Both counts run beside the magnitude select.
  leading_zero_count u_count_positive (
    .value (32'(total[WIDTH-1:0]) << (32 - WIDTH)),
    .count (count_positive),
    .zero  (empty)
  );

  // a negative total is never zero
  /* verilator lint_off PINCONNECTEMPTY */
  leading_zero_count u_count_negative (
    .value (32'(~total_less) << (32 - WIDTH)),
    .count (count_negative),
    .zero  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign leading_zeros = negative ? count_negative : count_positive;
  assign exponent      = exponent_q;
  assign nan           = nan_2q;
  assign infinite      = infinite_2q & !nan_2q;
  assign zero          = empty & !negative & !nan_2q & !infinite_2q;

  always_comb begin
    if (nan_2q) begin
      sign = 1'b0;
    end else if (infinite_2q) begin
      sign = infinite_sign_2q;
    end else if (empty && !negative) begin
      sign = 1'b0;
    end else begin
      sign = reference_sign_q ^ negative;
    end
  end

endmodule
