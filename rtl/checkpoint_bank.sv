// Copy of the 16 accumulator entries as of the last commit, zeroed by a clear

module checkpoint_bank (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load,
  input  logic         zero,
  input  logic [511:0] entries,
  output logic [511:0] checkpoint
);

  // One gate a lane column keeps each gated clock within its lane's slice.
  for (genvar p = 0; p < 4; p++) begin : g_lane
    logic copy_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    for (genvar r = 0; r < 4; r++) begin : g_row
      localparam int INDEX = 4*r + p;

      logic [31:0] copy;

      always_ff @(posedge copy_clk) begin
        copy <= entries[32*INDEX +: 32] & {32{!zero}};
      end

      assign checkpoint[32*INDEX +: 32] = copy;
    end
  end

endmodule
