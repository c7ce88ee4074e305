// Blairmore-GEMM tile: a 4 x 4 block of the FP32 output, accumulated from FP8 beats.
//
// Beats are collected in groups of four, and the four lanes add one dot
// product a cycle into the register file, one tile row at a time. At the end
// of a microbatch the lanes sum their columns, add the sum arriving from the
// tile above and send it on down the column chain, which also carries drain
// requests and drain data. Every input lands in a flop and every output
// leaves from one.

module gemm_tile (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [31:0]  row_data,
  input  logic [31:0]  col_data,

  input  logic         ctl_beat,
  input  logic         ctl_end,
  input  logic         ctl_row_format,
  input  logic         ctl_col_format,
  input  logic         ctl_commit,
  input  logic         ctl_restore,
  input  logic         ctl_clear,

  input  logic         chain_in_valid,
  input  logic [1:0]   chain_in_kind,
  input  logic [3:0]   chain_in_tag,
  input  logic [127:0] chain_in_data,
  output logic         chain_out_valid,
  output logic [1:0]   chain_out_kind,
  output logic [3:0]   chain_out_tag,
  output logic [127:0] chain_out_data,

  input  logic         scan_en,
  // the chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out
);

  assign scan_out = 2'b00;

  // control

  logic       buffer_write;
  logic       buffer_write_group;
  logic [1:0] buffer_write_slot;
  logic [7:0] buffer_read_row;
  logic [1:0] buffer_read_group;
  logic [3:0] buffer_read_mask;
  logic       row_format;
  logic       col_format;
  logic [3:0] read_row_next;
  logic [15:0] read_row;
  logic [3:0] write_row;
  logic       write_checkpoint;
  logic       write_zero;
  logic       checkpoint_load;
  logic       checkpoint_zero;
  logic       addend_read;
  logic       addend_result;
  logic       addend_hold;
  logic       load_temporary;
  logic       augend_temporary_next;
  logic       augend_chain_next;
  logic       chain_in_load;
  logic       chain_out_sum;
  logic [3:0] drain_row;

  tile_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .ctl_beat           (ctl_beat),
    .ctl_end            (ctl_end),
    .ctl_row_format     (ctl_row_format),
    .ctl_col_format     (ctl_col_format),
    .ctl_commit         (ctl_commit),
    .ctl_restore        (ctl_restore),
    .ctl_clear          (ctl_clear),
    .chain_in_valid     (chain_in_valid),
    .chain_in_kind      (chain_in_kind),
    .chain_in_tag       (chain_in_tag),
    .buffer_write       (buffer_write),
    .buffer_write_group (buffer_write_group),
    .buffer_write_slot  (buffer_write_slot),
    .buffer_read_row    (buffer_read_row),
    .buffer_read_group  (buffer_read_group),
    .buffer_read_mask   (buffer_read_mask),
    .row_format         (row_format),
    .col_format         (col_format),
    .read_row_next      (read_row_next),
    .write_row          (write_row),
    .write_checkpoint   (write_checkpoint),
    .write_zero         (write_zero),
    .checkpoint_load    (checkpoint_load),
    .checkpoint_zero    (checkpoint_zero),
    .addend_read        (addend_read),
    .addend_result      (addend_result),
    .addend_hold        (addend_hold),
    .load_temporary     (load_temporary),
    .augend_temporary_next (augend_temporary_next),
    .augend_chain_next  (augend_chain_next),
    .chain_in_load      (chain_in_load),
    .chain_out_sum      (chain_out_sum),
    .drain_row          (drain_row),
    .chain_out_valid    (chain_out_valid),
    .chain_out_kind     (chain_out_kind),
    .chain_out_tag      (chain_out_tag)
  );

  // operands

  logic [31:0]  row_values;
  logic [127:0] column_values;

  operand_buffer u_buffer (
    .clk           (clk),
    .scan_en       (scan_en),
    .row_data      (row_data),
    .col_data      (col_data),
    .write_enable  (buffer_write),
    .write_group   (buffer_write_group),
    .write_slot    (buffer_write_slot),
    .read_row      (buffer_read_row),
    .read_group    (buffer_read_group),
    .read_mask     (buffer_read_mask),
    .row_values    (row_values),
    .column_values (column_values)
  );

  // column chain input
  // The register holds a column-sum token until the local sums are ready.

  logic         chain_clk;
  logic [127:0] chain_data_q;

  clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (chain_in_load),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    chain_data_q <= chain_in_data;
  end

  // lanes

  logic [127:0] read_data;
  logic [127:0] lane_result;
  logic [511:0] entries;
  logic [511:0] checkpoint;

  for (genvar p = 0; p < 4; p++) begin : g_lane
    mac_lane u_lane (
      .clk              (clk),
      .row_values       (row_values),
      .column_values    (column_values[32*p +: 32]),
      .row_format       (row_format),
      .col_format       (col_format),
      .read_row_next    (read_row_next),
      .read_row         (read_row[4*p +: 4]),
      .read_value       (read_data[32*p +: 32]),
      .chain_value      (chain_data_q[32*p +: 32]),
      .augend_temporary_next (augend_temporary_next),
      .augend_chain_next (augend_chain_next),
      .addend_read      (addend_read),
      .addend_result    (addend_result),
      .addend_hold      (addend_hold),
      .load_temporary   (load_temporary),
      .result           (lane_result[32*p +: 32])
    );
  end

  // accumulators

  acc_regfile u_regfile (
    .clk              (clk),
    .scan_en          (scan_en),
    .write_row        (write_row),
    .write_checkpoint (write_checkpoint),
    .write_zero       (write_zero),
    .lane_result      (lane_result),
    .checkpoint       (checkpoint),
    .read_row         (read_row),
    .read_data        (read_data),
    .entries          (entries)
  );

  checkpoint_bank u_checkpoint (
    .clk        (clk),
    .scan_en    (scan_en),
    .load       (checkpoint_load),
    .zero       (checkpoint_zero),
    .entries    (entries),
    .checkpoint (checkpoint)
  );

  // column chain output
  // A drain read takes a whole tile row straight from the entries.

  logic [127:0] drain_data;

  always_comb begin
    drain_data = '0;
    for (int r = 0; r < 4; r++) begin
      drain_data = drain_data | (entries[128*r +: 128] & {128{drain_row[r]}});
    end
  end

  always_ff @(posedge clk) begin
    if (chain_out_sum) begin
      chain_out_data <= lane_result;
    end else if (drain_row != 4'd0) begin
      chain_out_data <= drain_data;
    end else begin
      chain_out_data <= chain_data_q;
    end
  end

endmodule
