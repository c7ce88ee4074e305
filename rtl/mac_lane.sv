// One lane of the tile: the dot product of a row and its column, added into an entry.
//
// Every cycle the lane takes the four beats of one row and its own column
// from the operand buffer and forms their exact dot product in three stages.
// The addend register then holds either that dot product or an FP32 value
// (an entry or the lane's own result), which the adder sums with an entry,
// the temporary register or the column-sum token. Column sums use the FP32
// path and the temporary register, so they need no adder of their own.

module mac_lane (
  input  logic        clk,

  input  logic [31:0] row_values,
  input  logic [31:0] column_values,
  input  logic        row_format,
  input  logic        col_format,

  input  logic [3:0]  read_row_next,
  output logic [3:0]  read_row,
  input  logic [31:0] read_value,
  input  logic [31:0] chain_value,
  input  logic        augend_temporary_next,
  input  logic        augend_chain_next,
  input  logic        addend_read,
  input  logic        addend_result,
  input  logic        addend_hold,
  input  logic        load_temporary,

  output logic [31:0] result
);

  // decode

  logic [3:0]  row_sign;
  logic [19:0] row_exponent;
  logic [15:0] row_significand;
  logic [3:0]  row_zero;
  logic [3:0]  row_infinite;
  logic [3:0]  row_nan;
  logic [3:0]  column_sign;
  logic [19:0] column_exponent;
  logic [15:0] column_significand;
  logic [3:0]  column_zero;
  logic [3:0]  column_infinite;
  logic [3:0]  column_nan;

  for (genvar k = 0; k < 4; k++) begin : g_beat
    fp8_decode u_row (
      .value       (row_values[8*k +: 8]),
      .format      (row_format),
      .sign        (row_sign[k]),
      .exponent    (row_exponent[5*k +: 5]),
      .significand (row_significand[4*k +: 4]),
      .zero        (row_zero[k]),
      .infinite    (row_infinite[k]),
      .nan         (row_nan[k])
    );

    fp8_decode u_column (
      .value       (column_values[8*k +: 8]),
      .format      (col_format),
      .sign        (column_sign[k]),
      .exponent    (column_exponent[5*k +: 5]),
      .significand (column_significand[4*k +: 4]),
      .zero        (column_zero[k]),
      .infinite    (column_infinite[k]),
      .nan         (column_nan[k])
    );
  end

  // dot product
  // The exponent offset turns the largest sum of biased FP8 exponents into
  // the FP32 biased exponent of the sum's top bit, 130 less both biases.

  logic [9:0]  offset;
  logic        dot_sign;
  logic [25:0] dot_magnitude;
  logic [4:0]  dot_leading_zeros;
  logic [9:0]  dot_exponent;
  logic        dot_zero;
  logic        dot_infinite;
  logic        dot_nan;

  assign offset = 10'd116 - {6'd0, row_format, 3'd0} - {6'd0, col_format, 3'd0};

  fp_dot_product #(
    .TERMS             (4),
    .LEFT_EXPONENT     (5),
    .LEFT_SIGNIFICAND  (4),
    .RIGHT_EXPONENT    (5),
    .RIGHT_SIGNIFICAND (4),
    .WIDTH             (26)
  ) u_dot (
    .clk               (clk),
    .left_sign         (row_sign),
    .left_exponent     (row_exponent),
    .left_significand  (row_significand),
    .left_zero         (row_zero),
    .left_infinite     (row_infinite),
    .left_nan          (row_nan),
    .right_sign        (column_sign),
    .right_exponent    (column_exponent),
    .right_significand (column_significand),
    .right_zero        (column_zero),
    .right_infinite    (column_infinite),
    .right_nan         (column_nan),
    .exponent_offset   (offset),
    .sign              (dot_sign),
    .magnitude         (dot_magnitude),
    .leading_zeros     (dot_leading_zeros),
    .exponent          (dot_exponent),
    .zero              (dot_zero),
    .infinite          (dot_infinite),
    .nan               (dot_nan)
  );

  // addend register
  // An FP32 value enters as a normalized magnitude with two zero bits below.

  logic [31:0] value;
  logic        value_zero;
  logic        value_top;

  assign value      = addend_read ? read_value : result;
  assign value_zero = value[30:23] == 8'd0;
  assign value_top  = value[30:23] == 8'hFF;

  logic        addend_sign;
  logic [25:0] addend_magnitude;
  logic [4:0]  addend_leading_zeros;
  logic [9:0]  addend_exponent;
  logic        addend_zero;
  logic        addend_infinite;
  logic        addend_nan;

  always_ff @(posedge clk) begin
    if (addend_read || addend_result) begin
      addend_sign          <= value[31];
      addend_magnitude     <= {!value_zero, value[22:0], 2'b00};
      addend_leading_zeros <= 5'd0;
      addend_exponent      <= {2'b00, value[30:23]};
      addend_zero          <= value_zero;
      addend_infinite      <= value_top && value[22:0] == 23'd0;
      addend_nan           <= value_top && value[22:0] != 23'd0;
    end else if (!addend_hold) begin
      addend_sign          <= dot_sign;
      addend_magnitude     <= dot_magnitude;
      addend_leading_zeros <= dot_leading_zeros;
      addend_exponent      <= dot_exponent;
      addend_zero          <= dot_zero;
      addend_infinite      <= dot_infinite;
      addend_nan           <= dot_nan;
    end
  end

  // augend
  // The lane keeps its own copies of the augend selects and of its read
  // port's row selects, so that each copy drives one lane's bits only.

  logic [31:0] temporary;
  logic        augend_temporary;
  logic        augend_chain;
  logic [31:0] augend;

  always_ff @(posedge clk) begin
    read_row         <= read_row_next;
    augend_temporary <= augend_temporary_next;
    augend_chain     <= augend_chain_next;
    if (load_temporary) begin
      temporary <= result;
    end
  end

  assign augend = read_value
                | (temporary & {32{augend_temporary}})
                | (chain_value & {32{augend_chain}});

  // add

  fp_add #(
    .WIDTH (26)
  ) u_add (
    .clk                  (clk),
    .augend               (augend),
    .addend_sign          (addend_sign),
    .addend_magnitude     (addend_magnitude),
    .addend_leading_zeros (addend_leading_zeros),
    .addend_exponent      (addend_exponent),
    .addend_zero          (addend_zero),
    .addend_infinite      (addend_infinite),
    .addend_nan           (addend_nan),
    .sum                  (result)
  );

endmodule
