// Reset pin register and the second stage for the top's own control (the tiles' second stage is in the trunks).
module reset_pipeline (
  input  logic clk,
  input  logic rst_n,
  output logic pin_rst_n,
  output logic top_rst_n
);

  always_ff @(posedge clk) begin
    pin_rst_n <= rst_n;
    top_rst_n <= pin_rst_n;
  end

endmodule
