// One register stage on each row and column trunk, with the tiles' control and reset on the column trunks.
module operand_trunk (
  input  logic         clk,
  input  logic         pin_rst_n,
  input  logic         scan_en,

  // router
  input  logic         beat_valid,
  input  logic [3:0]   tile_beat,
  input  logic         batch_end,
  input  logic [3:0]   restore,
  input  logic [127:0] row_operands,
  input  logic [127:0] col_operands,
  input  logic         row_format,
  input  logic         col_format,

  // sequencer
  input  logic [3:0]   commit,
  input  logic         clear,
  input  logic [3:0]   inject_valid,
  input  logic [1:0]   inject_kind,
  input  logic [3:0]   inject_tag,

  // row trunks
  output logic [31:0]  row_data [4],

  // column trunks
  output logic [3:0]   tile_rst_n,
  output logic [31:0]  col_data [4],
  output logic [3:0]   ctl_beat,
  output logic [3:0]   ctl_end,
  output logic [3:0]   ctl_row_format,
  output logic [3:0]   ctl_col_format,
  output logic [3:0]   ctl_commit,
  output logic [3:0]   ctl_restore,
  output logic [3:0]   ctl_clear,
  output logic [3:0]   chain_valid,
  output logic [1:0]   chain_kind [4],
  output logic [3:0]   chain_tag [4]
);

  logic row_clk;

  // row trunks
  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    for (int r = 0; r < 4; r++) begin
      row_data[r] <= row_operands[32*r +: 32];
    end
  end

  // column trunks
  for (genvar c = 0; c < 4; c++) begin : g_column
    logic        column_clk;
    logic [31:0] column_data;

    always_ff @(posedge clk) begin
      tile_rst_n[c] <= pin_rst_n;
    end

    always_ff @(posedge clk) begin
      if (!tile_rst_n[c]) begin
        ctl_beat[c] <= 1'b0;
        ctl_end[c] <= 1'b0;
        ctl_commit[c] <= 1'b0;
        ctl_restore[c] <= 1'b0;
        ctl_clear[c] <= 1'b0;
        chain_valid[c] <= 1'b0;
        chain_kind[c] <= 2'd0;
        chain_tag[c] <= 4'd0;
      end else begin
        ctl_beat[c] <= tile_beat[c];
        ctl_end[c] <= batch_end;
        ctl_commit[c] <= commit[c];
        ctl_restore[c] <= restore[c];
        ctl_clear[c] <= clear;
        chain_valid[c] <= inject_valid[c];
        chain_kind[c] <= inject_kind;
        chain_tag[c] <= inject_tag;
      end
    end

    always_ff @(posedge clk) begin
      ctl_row_format[c] <= row_format;
      ctl_col_format[c] <= col_format;
    end

    clock_gate u_column_gate (
      .clk         (clk),
      .enable      (tile_beat[c]),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      column_data <= col_operands[32*c +: 32];
    end

    assign col_data[c] = column_data;
  end

endmodule
