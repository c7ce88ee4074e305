// The reset pin flop and a copy of it for each region of the top; the tiles' copies are in the trunks.
module reset_pipeline (
  input  logic       clk,
  input  logic       rst_n,
  output logic       pin_rst_n,
  output logic       port_rst_n,
  output logic [1:0] lane_rst_n,
  output logic       check_rst_n,
  output logic       drain_rst_n,
  output logic       status_rst_n
);

  always_ff @(posedge clk) begin
    pin_rst_n <= rst_n;
  end

  // region copies
  // Each copy is kept, or synthesis merges them back into one flop that
  // drives the whole top.
  (* keep *)
  always_ff @(posedge clk) begin
    port_rst_n <= pin_rst_n;
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    (* keep *)
    always_ff @(posedge clk) begin
      lane_rst_n[l] <= pin_rst_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    check_rst_n <= pin_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    drain_rst_n <= pin_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    status_rst_n <= pin_rst_n;
  end

endmodule
