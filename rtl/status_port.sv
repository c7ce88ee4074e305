// Status register at the east edge, its transport stages and its credit return.
module status_port #(
  parameter int TRANSPORT_STAGES = 1,
  parameter int RETURN_STAGES    = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pin_rst_n,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic [23:0] word,

  output logic        status_valid,
  input  logic        status_ready,
  output logic [23:0] status_data,
  output logic        credit_return
);

  logic [TRANSPORT_STAGES-1:0] transport_valid;
  logic [23:0]                 transport_word [TRANSPORT_STAGES];
  logic                        arrive;
  logic                        status_clk;
  logic [RETURN_STAGES:0]      returned;

  // transport
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transport_valid <= '0;
    end else begin
      transport_valid[0] <= word_valid;
      for (int s = 1; s < TRANSPORT_STAGES; s++) begin
        transport_valid[s] <= transport_valid[s-1];
      end
    end
  end

  for (genvar s = 0; s < TRANSPORT_STAGES; s++) begin : g_transport
    logic transport_clk;

    if (s == 0) begin : g_first
      clock_gate u_transport_gate (
        .clk         (clk),
        .enable      (word_valid),
        .test_enable (scan_en),
        .gated_clk   (transport_clk)
      );

      always_ff @(posedge transport_clk) begin
        transport_word[0] <= word;
      end
    end else begin : g_next
      clock_gate u_transport_gate (
        .clk         (clk),
        .enable      (transport_valid[s-1]),
        .test_enable (scan_en),
        .gated_clk   (transport_clk)
      );

      always_ff @(posedge transport_clk) begin
        transport_word[s] <= transport_word[s-1];
      end
    end
  end

  assign arrive = transport_valid[TRANSPORT_STAGES-1];

  // status register
  // The sequencer holds one credit, so a word only arrives at an empty
  // register and status_ready only has to clear the valid flop.
  // The valid flop also takes the reset pin flop, so it falls a cycle ahead
  // of the port's own reset copy.
  always_ff @(posedge clk) begin
    if (!rst_n || !pin_rst_n) begin
      status_valid <= 1'b0;
    end else begin
      status_valid <= arrive | (status_valid & ~status_ready);
    end
  end

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (arrive),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_data <= transport_word[TRANSPORT_STAGES-1];
  end

  // credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= '0;
    end else begin
      returned[0] <= status_valid & status_ready;
      for (int s = 1; s <= RETURN_STAGES; s++) begin
        returned[s] <= returned[s-1];
      end
    end
  end

  assign credit_return = returned[RETURN_STAGES];

endmodule
