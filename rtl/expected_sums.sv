// Checkpoint copy of the 16 expected sums, and the values loaded into the checksum lanes.
module expected_sums (
  input  logic         clk,
  input  logic         scan_en,

  input  logic [511:0] expected,
  input  logic [511:0] actual,

  input  logic [15:0]  commit,
  input  logic [15:0]  forced,
  input  logic [15:0]  restore,
  input  logic         clear,

  output logic [15:0]  load,
  output logic [511:0] load_value
);

  for (genvar j = 0; j < 16; j++) begin : g_column
    logic        copy_clk;
    logic [31:0] copy;

    // copy
    // A forced column takes the actual sum in the copy as well, so that the
    // next restore does not bring the old mismatch back.
    clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (commit[j] | forced[j] | clear),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      if (clear) begin
        copy <= 32'd0;
      end else if (forced[j]) begin
        copy <= actual[32*j +: 32];
      end else begin
        copy <= expected[32*j +: 32];
      end
    end

    // lane load
    assign load[j] = restore[j] | forced[j] | clear;

    assign load_value[32*j +: 32] = clear ? 32'd0 : (forced[j] ? actual[32*j +: 32] : copy);
  end

endmodule
