// The comparator judges the 16 output columns with one unit a tile column,
// each taking its four output columns in turn, one a cycle. A pair is first
// judged by class, and a finite pair by |a - x| > 2^(e - 127 + shift): after
// the operand register, stage one orders the pair and aligns the smaller
// significand, and stage two adds or subtracts and tests the result against
// the bound as a bit position, so nothing overflows. The result is valid six
// cycles after start rises and holds while start stays high.
module tolerance_comparator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic [511:0] actual,
  input  logic [511:0] expected,
  input  logic [4:0]   shift,

  output logic         result_valid,
  output logic [15:0]  mismatch,
  output logic [15:0]  not_finite
);

  logic [2:0]  step;
  logic        select_enable;
  logic        first_enable;
  logic        second_enable;
  logic [5:0]  bound;
  logic [24:0] above_bound;
  logic [24:0] on_bound;
  logic [24:0] below_bound;

  // sequence
  // Steps 0 to 3 select output columns 0 to 3 of every tile column, and
  // step 6 marks the last result in place.
  assign select_enable = start & ~step[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 3'd0;
      first_enable <= 1'b0;
      second_enable <= 1'b0;
    end else begin
      first_enable <= select_enable;
      second_enable <= first_enable;
      if (!start) begin
        step <= 3'd0;
      end else if (step != 3'd6) begin
        step <= step + 3'd1;
      end
    end
  end

  assign result_valid = (step == 3'd6);

  // bound
  // The bound counts in units of the last bit of the larger significand, so
  // it is 2^(23 + shift) and lies between 7 and 38. A pair with e = 0 is a
  // pair of zeros in operation, and its difference of 0 passes any bound.
  assign bound = 6'd23 + {shift[4], shift};

  always_comb begin
    for (int b = 0; b < 25; b++) begin
      above_bound[b] = (6'(b) > bound);
      on_bound[b] = (6'(b) == bound);
      below_bound[b] = (6'(b) < bound);
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_unit
    logic        select_clk;
    logic        first_clk;
    logic        second_clk;
    logic [31:0] a;
    logic [31:0] x;

    logic        a_special;
    logic        x_special;
    logic        a_infinite;
    logic        x_infinite;
    logic        opposite_infinities;
    logic [7:0]  a_exponent;
    logic [7:0]  x_exponent;
    logic [7:0]  a_minus_x;
    logic [7:0]  x_minus_a;
    logic        a_first;
    logic [23:0] a_significand;
    logic [23:0] x_significand;
    logic [23:0] first;
    logic [23:0] second;
    logic        swap;
    logic [4:0]  shift_amount;
    logic [23:0] dropped;

    // stage 1 registers
    logic        both_finite;
    logic        class_mismatch;
    logic        class_not_finite;
    logic        subtract;
    logic        sticky;
    logic [23:0] big;
    logic [23:0] aligned;

    // stage 2
    logic [24:0] magnitude;
    logic        exceeds;
    logic [3:0]  unit_mismatch;
    logic [3:0]  unit_not_finite;

    // operand register
    clock_gate u_select_gate (
      .clk         (clk),
      .enable      (select_enable),
      .test_enable (scan_en),
      .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk) begin
      a <= actual[128*c + 32*step[1:0] +: 32];
      x <= expected[128*c + 32*step[1:0] +: 32];
    end

    // classes
    assign a_special = (a[30:23] == 8'hff);
    assign x_special = (x[30:23] == 8'hff);
    assign a_infinite = a_special & (a[22:0] == 23'd0);
    assign x_infinite = x_special & (x[22:0] == 23'd0);
    assign opposite_infinities = a_infinite & x_infinite & (a[31] ^ x[31]);

    // order and align
    // The exponents alone set the alignment, so the shifter does not wait
    // for the full magnitude compare. With equal exponents nothing is
    // shifted, and the pair is swapped if the second significand is larger.
    // Zero and subnormal fields count as exponent 1 with no hidden bit.
    assign a_exponent = (a[30:23] == 8'd0) ? 8'd1 : a[30:23];
    assign x_exponent = (x[30:23] == 8'd0) ? 8'd1 : x[30:23];
    assign a_minus_x = a_exponent - x_exponent;
    assign x_minus_a = x_exponent - a_exponent;
    assign a_first = (a_exponent >= x_exponent);
    assign a_significand = {a[30:23] != 8'd0, a[22:0]};
    assign x_significand = {x[30:23] != 8'd0, x[22:0]};
    assign first = a_first ? a_significand : x_significand;
    assign second = a_first ? x_significand : a_significand;
    assign swap = (a_exponent == x_exponent) & (x_significand > a_significand);
    assign shift_amount = a_first ? ((a_minus_x > 8'd24) ? 5'd24 : a_minus_x[4:0])
                                  : ((x_minus_a > 8'd24) ? 5'd24 : x_minus_a[4:0]);

    always_comb begin
      for (int b = 0; b < 24; b++) begin
        dropped[b] = second[b] & (5'(b) < shift_amount);
      end
    end

    clock_gate u_first_gate (
      .clk         (clk),
      .enable      (first_enable),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
      both_finite <= ~a_special & ~x_special;
      class_mismatch <= (a_special ^ x_special) | opposite_infinities;
      class_not_finite <= a_special & x_special & ~opposite_infinities;
      subtract <= ~(a[31] ^ x[31]);
      big <= swap ? second : first;
      aligned <= swap ? first : (second >> shift_amount);
      sticky <= (dropped != 24'd0);
    end

    // difference and bound
    // The difference exceeds the bound when a bit above it is set, or the
    // bound bit and any bit below it. A sum exactly on the bound also exceeds
    // it when alignment dropped bits, and a difference does not, because the
    // dropped bits only lower it.
    assign magnitude = subtract ? ({1'b0, big} - {1'b0, aligned}) : ({1'b0, big} + {1'b0, aligned});
    assign exceeds = ((magnitude & above_bound) != 25'd0)
                   | (((magnitude & on_bound) != 25'd0) & (((magnitude & below_bound) != 25'd0) | (~subtract & sticky)));

    // results, shifted in so that output column i ends in bit i
    clock_gate u_second_gate (
      .clk         (clk),
      .enable      (second_enable),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge second_clk) begin
      unit_mismatch <= {both_finite ? exceeds : class_mismatch, unit_mismatch[3:1]};
      unit_not_finite <= {class_not_finite, unit_not_finite[3:1]};
    end

    assign mismatch[4*c +: 4] = unit_mismatch;
    assign not_finite[4*c +: 4] = unit_not_finite;
  end

endmodule
