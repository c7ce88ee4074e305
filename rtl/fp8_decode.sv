// FP8 operand decode, E4M3 or E5M2, into sign, exponent and a four-bit significand

module fp8_decode (
  input  logic [7:0] value,
  input  logic       format,
  output logic       sign,
  output logic [4:0] exponent,
  output logic [3:0] significand,
  output logic       zero,
  output logic       infinite,
  output logic       nan
);

  logic [4:0] field;
  logic [2:0] fraction;
  logic       normal;
  logic       top;

  // fields
  // E5M2 gets a zero appended to its fraction, so both formats carry three
  // fraction bits. Subnormals take the exponent of the smallest normal.
  assign sign     = value[7];
  assign field    = format ? value[6:2] : {1'b0, value[6:3]};
  assign fraction = format ? {value[1:0], 1'b0} : value[2:0];
  assign normal   = field != 5'd0;
  assign top      = format ? (field == 5'd31) : (field == 5'd15 && fraction == 3'd7);

  assign exponent    = normal ? field : 5'd1;
  assign significand = {normal, fraction};

  // classes
  assign nan      = top && (!format || fraction != 3'd0);
  assign infinite = top && format && fraction == 3'd0;
  assign zero     = !normal && fraction == 3'd0;

endmodule
