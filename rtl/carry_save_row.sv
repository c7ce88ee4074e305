// One row of full adders: three vectors to a sum and a carry shifted up one bit

module carry_save_row #(
  parameter int WIDTH = 27
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic             fill,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  assign sum   = a ^ b ^ c;
  assign carry = {a[WIDTH-2:0] & b[WIDTH-2:0] | a[WIDTH-2:0] & c[WIDTH-2:0] | b[WIDTH-2:0] & c[WIDTH-2:0], fill};

endmodule
