// Operand input register and two groups of four beats, read one row a cycle.
//
// A beat is written from the input register into its slot, whose clock is
// gated by the write. The lanes read one row of the group in process: the
// four row values of that row, shared by every lane, and each lane's four
// column values. Slots that a padded group never received read as zero.

module operand_buffer (
  input  logic         clk,
  input  logic         scan_en,

  input  logic [31:0]  row_data,
  input  logic [31:0]  col_data,

  input  logic         write_enable,
  input  logic         write_group,
  input  logic [1:0]   write_slot,

  input  logic [7:0]   read_row,
  input  logic [1:0]   read_group,
  input  logic [3:0]   read_mask,
  output logic [31:0]  row_values,
  output logic [127:0] column_values
);

  // input register

  logic [31:0] row_q;
  logic [31:0] col_q;

  always_ff @(posedge clk) begin
    row_q <= row_data;
    col_q <= col_data;
  end

  // slots

  logic [31:0] slot_row    [2][4];
  logic [31:0] slot_column [2][4];

  for (genvar g = 0; g < 2; g++) begin : g_group
    for (genvar k = 0; k < 4; k++) begin : g_slot
      logic slot_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable && write_group == 1'(g) && write_slot == 2'(k)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      logic [31:0] row_slot;
      logic [31:0] column_slot;

      always_ff @(posedge slot_clk) begin
        row_slot    <= row_q;
        column_slot <= col_q;
      end

      assign slot_row[g][k]    = row_slot;
      assign slot_column[g][k] = column_slot;
    end
  end

  // read
  // read_row selects group g and row r at bit 4g + r.

  always_comb begin
    row_values    = '0;
    column_values = '0;
    for (int k = 0; k < 4; k++) begin
      for (int g = 0; g < 2; g++) begin
        for (int r = 0; r < 4; r++) begin
          row_values[8*k +: 8] = row_values[8*k +: 8] | (slot_row[g][k][8*r +: 8] & {8{read_row[4*g+r]}});
        end
        for (int p = 0; p < 4; p++) begin
          column_values[32*p+8*k +: 8] = column_values[32*p+8*k +: 8]
                                       | (slot_column[g][k][8*p +: 8] & {8{read_group[g]}});
        end
      end
      row_values[8*k +: 8] = row_values[8*k +: 8] & {8{read_mask[k]}};
      for (int p = 0; p < 4; p++) begin
        column_values[32*p+8*k +: 8] = column_values[32*p+8*k +: 8] & {8{read_mask[k]}};
      end
    end
  end

endmodule
