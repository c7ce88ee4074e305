// Accumulator register file: 16 FP32 entries, entry 4r + p in row r and lane p.
//
// Lane p reads and writes only the four entries of its column, and its read
// port has its own row selects (read_row bits 4p to 4p + 3). An entry is
// written from its lane, from its checkpoint copy or with zero, and its write
// select gates its clock. The source selects are steady outside restore and
// clear, so the lane results meet one AND-OR gate on their way in.

module acc_regfile (
  input  logic         clk,
  input  logic         scan_en,

  input  logic [3:0]   write_row,
  input  logic         write_checkpoint,
  input  logic         write_zero,
  input  logic [127:0] lane_result,
  input  logic [511:0] checkpoint,

  input  logic [15:0]  read_row,
  output logic [127:0] read_data,
  output logic [511:0] entries
);

  logic from_lane;
  logic from_checkpoint;

  assign from_lane       = !write_checkpoint && !write_zero;
  assign from_checkpoint = write_checkpoint && !write_zero;

  // entries

  for (genvar r = 0; r < 4; r++) begin : g_row
    for (genvar p = 0; p < 4; p++) begin : g_lane
      localparam int INDEX = 4*r + p;

      logic        entry_clk;
      logic [31:0] entry;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write_row[r] | write_checkpoint | write_zero),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= (lane_result[32*p +: 32] & {32{from_lane}})
               | (checkpoint[32*INDEX +: 32] & {32{from_checkpoint}});
      end

      assign entries[32*INDEX +: 32] = entry;
    end
  end

  // read ports

  always_comb begin
    read_data = '0;
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 4; r++) begin
        read_data[32*p +: 32] = read_data[32*p +: 32] | (entries[32*(4*r+p) +: 32] & {32{read_row[4*p+r]}});
      end
    end
  end

endmodule
