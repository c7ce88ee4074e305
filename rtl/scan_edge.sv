// A plain register on each tile scan chain at the top's scan ports, both ends.
module scan_edge #(
  parameter int CHAINS = 32
) (
  input  logic              clk,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] tile_scan_in,
  input  logic [CHAINS-1:0] tile_scan_out,
  output logic [CHAINS-1:0] scan_out
);

  // These flops are stages of the tile chains in both modes, so the scan
  // swap leaves them plain and the stitch leaves them where they are.
  always_ff @(posedge clk) begin
    tile_scan_in <= scan_in;
    scan_out <= tile_scan_out;
  end

endmodule
