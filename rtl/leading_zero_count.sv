// Leading zero count of a 32-bit word, as a tree of pairs

module leading_zero_count (
  input  logic [31:0] value,
  output logic [4:0]  count,
  output logic        zero
);

  logic [15:0] nonzero1;
  logic [7:0]  nonzero2;
  logic [3:0]  nonzero3;
  logic [1:0]  nonzero4;
  logic        count1 [16];
  logic [1:0]  count2 [8];
  logic [2:0]  count3 [4];
  logic [3:0]  count4 [2];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      nonzero1[i] = value[2*i+1] | value[2*i];
      count1[i]   = !value[2*i+1];
    end
    for (int i = 0; i < 8; i++) begin
      nonzero2[i] = nonzero1[2*i+1] | nonzero1[2*i];
      count2[i]   = nonzero1[2*i+1] ? {1'b0, count1[2*i+1]} : {1'b1, count1[2*i]};
    end
    for (int i = 0; i < 4; i++) begin
      nonzero3[i] = nonzero2[2*i+1] | nonzero2[2*i];
      count3[i]   = nonzero2[2*i+1] ? {1'b0, count2[2*i+1]} : {1'b1, count2[2*i]};
    end
    for (int i = 0; i < 2; i++) begin
      nonzero4[i] = nonzero3[2*i+1] | nonzero3[2*i];
      count4[i]   = nonzero3[2*i+1] ? {1'b0, count3[2*i+1]} : {1'b1, count3[2*i]};
    end
  end

  assign count = nonzero4[1] ? {1'b0, count4[1]} : {1'b1, count4[0]};
  assign zero  = !(nonzero4[1] | nonzero4[0]);

endmodule
