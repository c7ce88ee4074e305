// FP32 addition of an FP32 augend and a wide addend, rounded once to nearest even.
//
// The addend is an exact sum in sign, magnitude and exponent form, not yet
// normalized, and the augend arrives unregistered from the register file.
// Stage 1 orders the operands by magnitude and aligns the smaller one to the
// larger, keeping the bits shifted out as a sticky bit. Stage 2 adds or
// subtracts the magnitudes and counts leading zeros, and stage 3 normalizes,
// rounds, flushes results below 2^-126 to zero and overflows to infinity.

module fp_add #(
  parameter int WIDTH = 26
) (
  input  logic             clk,
  input  logic [31:0]      augend,
  input  logic             addend_sign,
  input  logic [WIDTH-1:0] addend_magnitude,
  input  logic [4:0]       addend_leading_zeros,
  input  logic [9:0]       addend_exponent,
  input  logic             addend_zero,
  input  logic             addend_infinite,
  input  logic             addend_nan,
  output logic [31:0]      sum
);

  // Field of the larger magnitude at the top with three bits below it
  localparam int FIELD = WIDTH + 3;
  localparam int SPAN  = FIELD + WIDTH - 1;
  localparam int TOTAL = FIELD + 1;

  // Stage 1: order and align

  logic              augend_sign;
  logic [9:0]        augend_exponent;
  logic [23:0]       augend_significand;
  logic              augend_zero;
  logic              augend_infinite;
  logic              augend_nan;

  assign augend_sign        = augend[31];
  assign augend_exponent    = {2'b00, augend[30:23]};
  assign augend_zero        = augend[30:23] == 8'd0;
  assign augend_significand = {!augend_zero, augend[22:0]};
  assign augend_infinite    = augend[30:23] == 8'hFF && augend[22:0] == 23'd0;
  assign augend_nan         = augend[30:23] == 8'hFF && augend[22:0] != 23'd0;

  logic [WIDTH-1:0]  addend_normal;
  logic [9:0]        addend_top;

  assign addend_normal = addend_magnitude << addend_leading_zeros;
  assign addend_top    = addend_exponent - 10'(addend_leading_zeros);

  // magnitude order, exponents compared as offset binary
  logic              augend_larger;

  assign augend_larger = addend_zero
                       | (!augend_zero
                          && {!augend_exponent[9], augend_exponent[8:0], augend_significand, {(WIDTH-24){1'b0}}}
                          >= {!addend_top[9], addend_top[8:0], addend_normal});

  // Either operand may be the one that moves right. A negative distance only
  // comes with a zero operand or with the other order, so only distances of
  // 64 or more need a check, which clears the field.
  //
  // Augend larger: the addend is placed by the weight of its top bit, so it
  // needs no normalization first, and it may move left by up to its leading
  // zeros. The shift runs over a span of WIDTH - 1 extra bits.
  logic [10:0]       addend_distance;
  logic              addend_far;
  logic [FIELD-1:0]  addend_aligned;
  logic              addend_sticky;

  assign addend_distance = 11'(augend_exponent) - 11'($signed(addend_exponent)) + 11'(WIDTH - 1);
  assign addend_far      = !addend_distance[10] && addend_distance[9:6] != 4'd0;
  assign addend_aligned  = addend_far ? '0 : FIELD'({addend_magnitude, {(SPAN-WIDTH){1'b0}}} >> addend_distance[5:0]);

  always_comb begin
    addend_sticky = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      addend_sticky = addend_sticky | (addend_magnitude[i] && (addend_far || 6'(i + WIDTH + 2) < addend_distance[5:0]));
    end
  end

  // Addend larger: the augend moves right
  logic [10:0]       augend_distance;
  logic              augend_far;
  logic [FIELD-1:0]  augend_aligned;
  logic              augend_sticky;

  assign augend_distance = 11'($signed(addend_top)) - 11'(augend_exponent);
  assign augend_far      = !augend_distance[10] && augend_distance[9:6] != 4'd0;
  assign augend_aligned  = augend_far ? '0 : {augend_significand, {(FIELD-24){1'b0}}} >> augend_distance[5:0];

  always_comb begin
    augend_sticky = 1'b0;
    for (int i = 0; i < 24; i++) begin
      augend_sticky = augend_sticky | (augend_significand[i] && (augend_far || 6'(i + FIELD - 24) < augend_distance[5:0]));
    end
  end

  logic [FIELD-1:0]  larger_q;
  logic [FIELD-1:0]  smaller_q;
  logic              sticky_q;
  logic [9:0]        exponent_q;
  logic              sign_q;
  logic              subtract_q;
  logic              zero_sign_q;
  logic              nan_q;
  logic              infinite_q;
  logic              infinite_sign_q;

  always_ff @(posedge clk) begin
    larger_q        <= augend_larger ? {augend_significand, {(FIELD-24){1'b0}}} : {addend_normal, 3'b000};
    smaller_q       <= augend_larger ? addend_aligned : augend_aligned;
    sticky_q        <= augend_larger ? addend_sticky : augend_sticky;
    exponent_q      <= augend_larger ? augend_exponent : addend_top;
    sign_q          <= augend_larger ? augend_sign : addend_sign;
    subtract_q      <= augend_sign ^ addend_sign;
    zero_sign_q     <= augend_sign & addend_sign;
    nan_q           <= augend_nan | addend_nan
                     | (augend_infinite & addend_infinite & (augend_sign ^ addend_sign));
    infinite_q      <= augend_infinite | addend_infinite;
    infinite_sign_q <= augend_infinite ? augend_sign : addend_sign;
  end

  // Stage 2: add magnitudes
  // With bits shifted out of a subtrahend, the difference is taken one lower
  // and the sticky bit stands for the fraction that was lost.

  logic [TOTAL-1:0]  total;
  logic [4:0]        count;
  logic              empty;

  assign total = {1'b0, larger_q}
               + (subtract_q ? {1'b1, ~smaller_q} : {1'b0, smaller_q})
               + TOTAL'(subtract_q & !sticky_q);

  leading_zero_count u_count (
    .value (32'(total) << (32 - TOTAL)),
    .count (count),
    .zero  (empty)
  );

  logic [TOTAL-1:0]  total_q;
  logic [4:0]        count_q;
  logic              empty_q;
  logic              sticky_2q;
  logic [9:0]        exponent_2q;
  logic              sign_2q;
  logic              zero_sign_2q;
  logic              nan_2q;
  logic              infinite_2q;
  logic              infinite_sign_2q;

  always_ff @(posedge clk) begin
    total_q          <= total;
    count_q          <= count;
    empty_q          <= empty;
    sticky_2q        <= sticky_q;
    exponent_2q      <= exponent_q;
    sign_2q          <= sign_q;
    zero_sign_2q     <= zero_sign_q;
    nan_2q           <= nan_q;
    infinite_2q      <= infinite_q;
    infinite_sign_2q <= infinite_sign_q;
  end

  // Stage 3: normalize and round
  // The increment, the exponents and their range checks are all formed
  // ahead of the rounding decision, which then only selects.

  logic [TOTAL-1:0]  normal;
  logic [23:0]       mantissa;
  logic [22:0]       increment;
  logic              guard;
  logic              rest;
  logic              round_up;
  logic              carry;
  logic [22:0]       fraction;
  logic [10:0]       exponent_low;
  logic [10:0]       exponent_high;
  logic              flush;
  logic              overflow;
  logic [7:0]        field;

  assign normal    = total_q << count_q;
  assign mantissa  = normal[TOTAL-1 -: 24];
  assign guard     = normal[TOTAL-25];
  assign rest      = (|normal[TOTAL-26:0]) | sticky_2q;
  assign round_up  = guard & (rest | mantissa[0]);
  assign increment = mantissa[22:0] + 23'd1;
  assign carry     = round_up & (&mantissa);
  assign fraction  = round_up ? increment[22:0] : mantissa[22:0];

  // Bit FIELD of the total weighs one above the larger operand's top bit.
  assign exponent_low  = 11'($signed(exponent_2q)) + 11'd1 - 11'(count_q);
  assign exponent_high = 11'($signed(exponent_2q)) + 11'd2 - 11'(count_q);
  assign flush         = carry ? $signed(exponent_high) < 11'sd1 : $signed(exponent_low) < 11'sd1;
  assign overflow      = carry ? $signed(exponent_high) > 11'sd254 : $signed(exponent_low) > 11'sd254;
  assign field         = carry ? exponent_high[7:0] : exponent_low[7:0];

  logic [31:0]       result;

  always_comb begin
    if (nan_2q) begin
      result = 32'h7FC00000;
    end else if (infinite_2q) begin
      result = {infinite_sign_2q, 8'hFF, 23'd0};
    end else if (empty_q) begin
      result = {zero_sign_2q, 31'd0};
    end else if (flush) begin
      result = {sign_2q, 31'd0};
    end else if (overflow) begin
      result = {sign_2q, 8'hFF, 23'd0};
    end else begin
      result = {sign_2q, field, fraction};
    end
  end

  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
