// Operand beats pass the pin registers, the router and one trunk stage to the
// 16 tiles and the two checksum lanes. At the end of a microbatch the column
// sums come down the tile columns and the south channel, the comparator
// judges them against the expected sums, and the sequencer commits, forces or
// enters recovery. Drains read the tiles through the same column chains.
module gemm_top #(
  parameter int TILE_COLUMNS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // operand stream
  input  logic         op_valid,
  output logic         op_ready,
  input  logic [1:0]   op_kind,
  input  logic         op_last,
  input  logic [271:0] op_data,

  // result drain
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [127:0] drain_data,

  // check status
  output logic         status_valid,
  input  logic         status_ready,
  output logic [23:0]  status_data,

  // scan
  input  logic         scan_en,
  // The top's own chains 32 to 37 are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [37:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [37:0]  scan_out
);

  if (TILE_COLUMNS != 4) begin : g_tile_columns_check
    $error("gemm_top is built for TILE_COLUMNS = 4 only");
  end

  // Latencies
  // A drain read is issued from the sequencer register, passes the column
  // trunk, two cycles in each tile and the south channel, waits in the drain
  // buffer and the drain register, and its credit comes back through the
  // port-side return register, the return stages and the credit counter. One
  // credit a cycle of that loop keeps the drain at one beat a cycle.
  localparam int TILE_ROWS = 4;
  localparam int CHAIN_CYCLES = 2 * TILE_ROWS;
  localparam int SOUTH_STAGES = 2;
  localparam int DRAIN_RETURN_STAGES = 1;
  localparam int STATUS_TRANSPORT_STAGES = 1;
  localparam int STATUS_RETURN_STAGES = 1;
  localparam int DRAIN_CREDITS = 6 + CHAIN_CYCLES + SOUTH_STAGES + DRAIN_RETURN_STAGES;
  localparam int DRAIN_BUFFER_ENTRIES = DRAIN_CREDITS - 1;

  // resets
  logic         pin_rst_n;
  logic         port_rst_n;
  logic [1:0]   lane_rst_n;
  logic         check_rst_n;
  logic         drain_rst_n;
  logic         status_rst_n;
  logic [3:0]   tile_rst_n;

  // tile scan chains behind the edge registers
  logic [31:0]  tile_scan_in;
  logic [31:0]  tile_scan_out;

  // port and router
  logic         head_valid;
  logic [1:0]   head_kind;
  logic         head_last;
  logic [271:0] head_data;
  logic         take;
  logic         open_next;
  logic         batch_end;
  logic         drain_request;
  logic         clear_request;
  logic         protocol_error;
  logic [3:0]   restore;
  logic         beat_valid;
  logic [3:0]   tile_beat;
  logic [127:0] row_operands;
  logic [127:0] col_operands;
  logic [15:0]  checksum;
  logic         row_format;
  logic         col_format;
  logic [4:0]   shift;
  logic [1:0]   replay_limit;

  // sequencer
  logic         resume;
  logic         enter_recovery;
  logic [3:0]   mask;
  logic         release_sums;
  logic [3:0]   commit;
  logic         clear;
  logic [3:0]   inject_valid;
  logic [1:0]   inject_kind;
  logic [3:0]   inject_tag;
  logic [15:0]  commit_sums;
  logic [15:0]  forced_sums;
  logic [15:0]  restore_sums;
  logic         drain_return;
  logic         status_return;
  logic         word_valid;
  logic [23:0]  word;

  // checksum lanes and comparator
  logic [1:0]   lane_idle;
  logic [511:0] expected;
  logic [15:0]  load;
  logic [511:0] load_value;
  logic         sums_ready;
  logic [511:0] actual;
  logic         result_valid;
  logic [15:0]  mismatch;
  logic [15:0]  not_finite;

  // trunks
  logic [31:0]  row_data [4];
  logic [31:0]  col_data [4];
  logic [3:0]   ctl_beat;
  logic [3:0]   ctl_end;
  logic [3:0]   ctl_row_format;
  logic [3:0]   ctl_col_format;
  logic [3:0]   ctl_commit;
  logic [3:0]   ctl_restore;
  logic [3:0]   ctl_clear;
  logic [3:0]   head_chain_valid;
  logic [1:0]   head_chain_kind [4];
  logic [3:0]   head_chain_tag [4];

  // column chains, index 0 at the top of each tile column and 4 at its bottom
  logic         chain_valid [5][4];
  logic [1:0]   chain_kind [5][4];
  logic [3:0]   chain_tag [5][4];
  logic [127:0] chain_data [5][4];
  logic [3:0]   bottom_valid;
  logic [1:0]   bottom_kind [4];
  logic [127:0] bottom_data [4];

  // reset
  reset_pipeline u_reset_pipeline (
    .clk          (clk),
    .rst_n        (rst_n),
    .pin_rst_n    (pin_rst_n),
    .port_rst_n   (port_rst_n),
    .lane_rst_n   (lane_rst_n),
    .check_rst_n  (check_rst_n),
    .drain_rst_n  (drain_rst_n),
    .status_rst_n (status_rst_n)
  );

  // operand stream
  operand_port u_operand_port (
    .clk        (clk),
    .rst_n      (port_rst_n),
    .pin_rst_n  (pin_rst_n),
    .scan_en    (scan_en),
    .op_valid   (op_valid),
    .op_ready   (op_ready),
    .op_kind    (op_kind),
    .op_last    (op_last),
    .op_data    (op_data),
    .head_valid (head_valid),
    .head_kind  (head_kind),
    .head_last  (head_last),
    .head_data  (head_data),
    .take       (take),
    .open_next  (open_next)
  );

  operand_router u_operand_router (
    .clk            (clk),
    .rst_n          (port_rst_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_kind      (head_kind),
    .head_last      (head_last),
    .head_data      (head_data),
    .take           (take),
    .open_next      (open_next),
    .resume         (resume),
    .enter_recovery (enter_recovery),
    .mask           (mask),
    .batch_end      (batch_end),
    .drain_request  (drain_request),
    .clear_request  (clear_request),
    .protocol_error (protocol_error),
    .restore        (restore),
    .beat_valid     (beat_valid),
    .tile_beat      (tile_beat),
    .row_operands   (row_operands),
    .col_operands   (col_operands),
    .checksum       (checksum),
    .row_format     (row_format),
    .col_format     (col_format),
    .shift          (shift),
    .replay_limit   (replay_limit)
  );

  operand_trunk u_operand_trunk (
    .clk            (clk),
    .pin_rst_n      (pin_rst_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .tile_beat      (tile_beat),
    .batch_end      (batch_end),
    .restore        (restore),
    .row_operands   (row_operands),
    .col_operands   (col_operands),
    .row_format     (row_format),
    .col_format     (col_format),
    .commit         (commit),
    .clear          (clear),
    .inject_valid   (inject_valid),
    .inject_kind    (inject_kind),
    .inject_tag     (inject_tag),
    .row_data       (row_data),
    .tile_rst_n     (tile_rst_n),
    .col_data       (col_data),
    .ctl_beat       (ctl_beat),
    .ctl_end        (ctl_end),
    .ctl_row_format (ctl_row_format),
    .ctl_col_format (ctl_col_format),
    .ctl_commit     (ctl_commit),
    .ctl_restore    (ctl_restore),
    .ctl_clear      (ctl_clear),
    .chain_valid    (head_chain_valid),
    .chain_kind     (head_chain_kind),
    .chain_tag      (head_chain_tag)
  );

  // checksum lanes
  for (genvar l = 0; l < 2; l++) begin : g_lane
    checksum_lane u_checksum_lane (
      .clk           (clk),
      .rst_n         (lane_rst_n[l]),
      .scan_en       (scan_en),
      .beat_valid    (beat_valid),
      .beat_checksum (checksum),
      .beat_columns  (col_operands[64*l +: 64]),
      .col_format    (col_format),
      .update_mask   ({{4{mask[2*l+1]}}, {4{mask[2*l]}}}),
      .batch_end     (batch_end),
      .idle          (lane_idle[l]),
      .expected      (expected[256*l +: 256]),
      .load          (load[8*l +: 8]),
      .load_value    (load_value[256*l +: 256])
    );
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      restore_sums[4*c +: 4] = restore[c] ? 4'hf : 4'h0;
    end
  end

  expected_sums u_expected_sums (
    .clk        (clk),
    .scan_en    (scan_en),
    .expected   (expected),
    .actual     (actual),
    .commit     (commit_sums),
    .forced     (forced_sums),
    .restore    (restore_sums),
    .clear      (clear),
    .load       (load),
    .load_value (load_value)
  );

  // check
  tolerance_comparator u_tolerance_comparator (
    .clk          (clk),
    .rst_n        (check_rst_n),
    .scan_en      (scan_en),
    .start        (sums_ready & (&lane_idle)),
    .actual       (actual),
    .expected     (expected),
    .shift        (shift),
    .result_valid (result_valid),
    .mismatch     (mismatch),
    .not_finite   (not_finite)
  );

  recompute_sequencer #(
    .DRAIN_CREDITS (DRAIN_CREDITS)
  ) u_recompute_sequencer (
    .clk            (clk),
    .rst_n          (check_rst_n),
    .batch_end      (batch_end),
    .drain_request  (drain_request),
    .clear_request  (clear_request),
    .protocol_error (protocol_error),
    .replay_limit   (replay_limit),
    .resume         (resume),
    .enter_recovery (enter_recovery),
    .mask           (mask),
    .result_valid   (result_valid),
    .mismatch       (mismatch),
    .not_finite     (not_finite),
    .release_sums   (release_sums),
    .commit         (commit),
    .clear          (clear),
    .inject_valid   (inject_valid),
    .inject_kind    (inject_kind),
    .inject_tag     (inject_tag),
    .commit_sums    (commit_sums),
    .forced_sums    (forced_sums),
    .drain_return   (drain_return),
    .status_return  (status_return),
    .word_valid     (word_valid),
    .word           (word)
  );

  // tile array
  for (genvar c = 0; c < 4; c++) begin : g_chain_ends
    assign chain_valid[0][c] = head_chain_valid[c];
    assign chain_kind[0][c] = head_chain_kind[c];
    assign chain_tag[0][c] = head_chain_tag[c];
    assign chain_data[0][c] = 128'd0;
    assign bottom_valid[c] = chain_valid[4][c];
    assign bottom_kind[c] = chain_kind[4][c];
    assign bottom_data[c] = chain_data[4][c];
  end

  // tile row 0
  gemm_tile u_tile_0_0 (
    .clk             (clk),
    .rst_n           (tile_rst_n[0]),
    .row_data        (row_data[0]),
    .col_data        (col_data[0]),
    .ctl_beat        (ctl_beat[0]),
    .ctl_end         (ctl_end[0]),
    .ctl_row_format  (ctl_row_format[0]),
    .ctl_col_format  (ctl_col_format[0]),
    .ctl_commit      (ctl_commit[0]),
    .ctl_restore     (ctl_restore[0]),
    .ctl_clear       (ctl_clear[0]),
    .chain_in_valid  (chain_valid[0][0]),
    .chain_in_kind   (chain_kind[0][0]),
    .chain_in_tag    (chain_tag[0][0]),
    .chain_in_data   (chain_data[0][0]),
    .chain_out_valid (chain_valid[1][0]),
    .chain_out_kind  (chain_kind[1][0]),
    .chain_out_tag   (chain_tag[1][0]),
    .chain_out_data  (chain_data[1][0]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[1:0]),
    .scan_out        (tile_scan_out[1:0])
  );

  gemm_tile u_tile_0_1 (
    .clk             (clk),
    .rst_n           (tile_rst_n[1]),
    .row_data        (row_data[0]),
    .col_data        (col_data[1]),
    .ctl_beat        (ctl_beat[1]),
    .ctl_end         (ctl_end[1]),
    .ctl_row_format  (ctl_row_format[1]),
    .ctl_col_format  (ctl_col_format[1]),
    .ctl_commit      (ctl_commit[1]),
    .ctl_restore     (ctl_restore[1]),
    .ctl_clear       (ctl_clear[1]),
    .chain_in_valid  (chain_valid[0][1]),
    .chain_in_kind   (chain_kind[0][1]),
    .chain_in_tag    (chain_tag[0][1]),
    .chain_in_data   (chain_data[0][1]),
    .chain_out_valid (chain_valid[1][1]),
    .chain_out_kind  (chain_kind[1][1]),
    .chain_out_tag   (chain_tag[1][1]),
    .chain_out_data  (chain_data[1][1]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[3:2]),
    .scan_out        (tile_scan_out[3:2])
  );

  gemm_tile u_tile_0_2 (
    .clk             (clk),
    .rst_n           (tile_rst_n[2]),
    .row_data        (row_data[0]),
    .col_data        (col_data[2]),
    .ctl_beat        (ctl_beat[2]),
    .ctl_end         (ctl_end[2]),
    .ctl_row_format  (ctl_row_format[2]),
    .ctl_col_format  (ctl_col_format[2]),
    .ctl_commit      (ctl_commit[2]),
    .ctl_restore     (ctl_restore[2]),
    .ctl_clear       (ctl_clear[2]),
    .chain_in_valid  (chain_valid[0][2]),
    .chain_in_kind   (chain_kind[0][2]),
    .chain_in_tag    (chain_tag[0][2]),
    .chain_in_data   (chain_data[0][2]),
    .chain_out_valid (chain_valid[1][2]),
    .chain_out_kind  (chain_kind[1][2]),
    .chain_out_tag   (chain_tag[1][2]),
    .chain_out_data  (chain_data[1][2]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[5:4]),
    .scan_out        (tile_scan_out[5:4])
  );

  gemm_tile u_tile_0_3 (
    .clk             (clk),
    .rst_n           (tile_rst_n[3]),
    .row_data        (row_data[0]),
    .col_data        (col_data[3]),
    .ctl_beat        (ctl_beat[3]),
    .ctl_end         (ctl_end[3]),
    .ctl_row_format  (ctl_row_format[3]),
    .ctl_col_format  (ctl_col_format[3]),
    .ctl_commit      (ctl_commit[3]),
    .ctl_restore     (ctl_restore[3]),
    .ctl_clear       (ctl_clear[3]),
    .chain_in_valid  (chain_valid[0][3]),
    .chain_in_kind   (chain_kind[0][3]),
    .chain_in_tag    (chain_tag[0][3]),
    .chain_in_data   (chain_data[0][3]),
    .chain_out_valid (chain_valid[1][3]),
    .chain_out_kind  (chain_kind[1][3]),
    .chain_out_tag   (chain_tag[1][3]),
    .chain_out_data  (chain_data[1][3]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[7:6]),
    .scan_out        (tile_scan_out[7:6])
  );

  // tile row 1
  gemm_tile u_tile_1_0 (
    .clk             (clk),
    .rst_n           (tile_rst_n[0]),
    .row_data        (row_data[1]),
    .col_data        (col_data[0]),
    .ctl_beat        (ctl_beat[0]),
    .ctl_end         (ctl_end[0]),
    .ctl_row_format  (ctl_row_format[0]),
    .ctl_col_format  (ctl_col_format[0]),
    .ctl_commit      (ctl_commit[0]),
    .ctl_restore     (ctl_restore[0]),
    .ctl_clear       (ctl_clear[0]),
    .chain_in_valid  (chain_valid[1][0]),
    .chain_in_kind   (chain_kind[1][0]),
    .chain_in_tag    (chain_tag[1][0]),
    .chain_in_data   (chain_data[1][0]),
    .chain_out_valid (chain_valid[2][0]),
    .chain_out_kind  (chain_kind[2][0]),
    .chain_out_tag   (chain_tag[2][0]),
    .chain_out_data  (chain_data[2][0]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[9:8]),
    .scan_out        (tile_scan_out[9:8])
  );

  gemm_tile u_tile_1_1 (
    .clk             (clk),
    .rst_n           (tile_rst_n[1]),
    .row_data        (row_data[1]),
    .col_data        (col_data[1]),
    .ctl_beat        (ctl_beat[1]),
    .ctl_end         (ctl_end[1]),
    .ctl_row_format  (ctl_row_format[1]),
    .ctl_col_format  (ctl_col_format[1]),
    .ctl_commit      (ctl_commit[1]),
    .ctl_restore     (ctl_restore[1]),
    .ctl_clear       (ctl_clear[1]),
    .chain_in_valid  (chain_valid[1][1]),
    .chain_in_kind   (chain_kind[1][1]),
    .chain_in_tag    (chain_tag[1][1]),
    .chain_in_data   (chain_data[1][1]),
    .chain_out_valid (chain_valid[2][1]),
    .chain_out_kind  (chain_kind[2][1]),
    .chain_out_tag   (chain_tag[2][1]),
    .chain_out_data  (chain_data[2][1]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[11:10]),
    .scan_out        (tile_scan_out[11:10])
  );

  gemm_tile u_tile_1_2 (
    .clk             (clk),
    .rst_n           (tile_rst_n[2]),
    .row_data        (row_data[1]),
    .col_data        (col_data[2]),
    .ctl_beat        (ctl_beat[2]),
    .ctl_end         (ctl_end[2]),
    .ctl_row_format  (ctl_row_format[2]),
    .ctl_col_format  (ctl_col_format[2]),
    .ctl_commit      (ctl_commit[2]),
    .ctl_restore     (ctl_restore[2]),
    .ctl_clear       (ctl_clear[2]),
    .chain_in_valid  (chain_valid[1][2]),
    .chain_in_kind   (chain_kind[1][2]),
    .chain_in_tag    (chain_tag[1][2]),
    .chain_in_data   (chain_data[1][2]),
    .chain_out_valid (chain_valid[2][2]),
    .chain_out_kind  (chain_kind[2][2]),
    .chain_out_tag   (chain_tag[2][2]),
    .chain_out_data  (chain_data[2][2]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[13:12]),
    .scan_out        (tile_scan_out[13:12])
  );

  gemm_tile u_tile_1_3 (
    .clk             (clk),
    .rst_n           (tile_rst_n[3]),
    .row_data        (row_data[1]),
    .col_data        (col_data[3]),
    .ctl_beat        (ctl_beat[3]),
    .ctl_end         (ctl_end[3]),
    .ctl_row_format  (ctl_row_format[3]),
    .ctl_col_format  (ctl_col_format[3]),
    .ctl_commit      (ctl_commit[3]),
    .ctl_restore     (ctl_restore[3]),
    .ctl_clear       (ctl_clear[3]),
    .chain_in_valid  (chain_valid[1][3]),
    .chain_in_kind   (chain_kind[1][3]),
    .chain_in_tag    (chain_tag[1][3]),
    .chain_in_data   (chain_data[1][3]),
    .chain_out_valid (chain_valid[2][3]),
    .chain_out_kind  (chain_kind[2][3]),
    .chain_out_tag   (chain_tag[2][3]),
    .chain_out_data  (chain_data[2][3]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[15:14]),
    .scan_out        (tile_scan_out[15:14])
  );

  // tile row 2
  gemm_tile u_tile_2_0 (
    .clk             (clk),
    .rst_n           (tile_rst_n[0]),
    .row_data        (row_data[2]),
    .col_data        (col_data[0]),
    .ctl_beat        (ctl_beat[0]),
    .ctl_end         (ctl_end[0]),
    .ctl_row_format  (ctl_row_format[0]),
    .ctl_col_format  (ctl_col_format[0]),
    .ctl_commit      (ctl_commit[0]),
    .ctl_restore     (ctl_restore[0]),
    .ctl_clear       (ctl_clear[0]),
    .chain_in_valid  (chain_valid[2][0]),
    .chain_in_kind   (chain_kind[2][0]),
    .chain_in_tag    (chain_tag[2][0]),
    .chain_in_data   (chain_data[2][0]),
    .chain_out_valid (chain_valid[3][0]),
    .chain_out_kind  (chain_kind[3][0]),
    .chain_out_tag   (chain_tag[3][0]),
    .chain_out_data  (chain_data[3][0]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[17:16]),
    .scan_out        (tile_scan_out[17:16])
  );

  gemm_tile u_tile_2_1 (
    .clk             (clk),
    .rst_n           (tile_rst_n[1]),
    .row_data        (row_data[2]),
    .col_data        (col_data[1]),
    .ctl_beat        (ctl_beat[1]),
    .ctl_end         (ctl_end[1]),
    .ctl_row_format  (ctl_row_format[1]),
    .ctl_col_format  (ctl_col_format[1]),
    .ctl_commit      (ctl_commit[1]),
    .ctl_restore     (ctl_restore[1]),
    .ctl_clear       (ctl_clear[1]),
    .chain_in_valid  (chain_valid[2][1]),
    .chain_in_kind   (chain_kind[2][1]),
    .chain_in_tag    (chain_tag[2][1]),
    .chain_in_data   (chain_data[2][1]),
    .chain_out_valid (chain_valid[3][1]),
    .chain_out_kind  (chain_kind[3][1]),
    .chain_out_tag   (chain_tag[3][1]),
    .chain_out_data  (chain_data[3][1]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[19:18]),
    .scan_out        (tile_scan_out[19:18])
  );

  gemm_tile u_tile_2_2 (
    .clk             (clk),
    .rst_n           (tile_rst_n[2]),
    .row_data        (row_data[2]),
    .col_data        (col_data[2]),
    .ctl_beat        (ctl_beat[2]),
    .ctl_end         (ctl_end[2]),
    .ctl_row_format  (ctl_row_format[2]),
    .ctl_col_format  (ctl_col_format[2]),
    .ctl_commit      (ctl_commit[2]),
    .ctl_restore     (ctl_restore[2]),
    .ctl_clear       (ctl_clear[2]),
    .chain_in_valid  (chain_valid[2][2]),
    .chain_in_kind   (chain_kind[2][2]),
    .chain_in_tag    (chain_tag[2][2]),
    .chain_in_data   (chain_data[2][2]),
    .chain_out_valid (chain_valid[3][2]),
    .chain_out_kind  (chain_kind[3][2]),
    .chain_out_tag   (chain_tag[3][2]),
    .chain_out_data  (chain_data[3][2]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[21:20]),
    .scan_out        (tile_scan_out[21:20])
  );

  gemm_tile u_tile_2_3 (
    .clk             (clk),
    .rst_n           (tile_rst_n[3]),
    .row_data        (row_data[2]),
    .col_data        (col_data[3]),
    .ctl_beat        (ctl_beat[3]),
    .ctl_end         (ctl_end[3]),
    .ctl_row_format  (ctl_row_format[3]),
    .ctl_col_format  (ctl_col_format[3]),
    .ctl_commit      (ctl_commit[3]),
    .ctl_restore     (ctl_restore[3]),
    .ctl_clear       (ctl_clear[3]),
    .chain_in_valid  (chain_valid[2][3]),
    .chain_in_kind   (chain_kind[2][3]),
    .chain_in_tag    (chain_tag[2][3]),
    .chain_in_data   (chain_data[2][3]),
    .chain_out_valid (chain_valid[3][3]),
    .chain_out_kind  (chain_kind[3][3]),
    .chain_out_tag   (chain_tag[3][3]),
    .chain_out_data  (chain_data[3][3]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[23:22]),
    .scan_out        (tile_scan_out[23:22])
  );

  // tile row 3
  gemm_tile u_tile_3_0 (
    .clk             (clk),
    .rst_n           (tile_rst_n[0]),
    .row_data        (row_data[3]),
    .col_data        (col_data[0]),
    .ctl_beat        (ctl_beat[0]),
    .ctl_end         (ctl_end[0]),
    .ctl_row_format  (ctl_row_format[0]),
    .ctl_col_format  (ctl_col_format[0]),
    .ctl_commit      (ctl_commit[0]),
    .ctl_restore     (ctl_restore[0]),
    .ctl_clear       (ctl_clear[0]),
    .chain_in_valid  (chain_valid[3][0]),
    .chain_in_kind   (chain_kind[3][0]),
    .chain_in_tag    (chain_tag[3][0]),
    .chain_in_data   (chain_data[3][0]),
    .chain_out_valid (chain_valid[4][0]),
    .chain_out_kind  (chain_kind[4][0]),
    .chain_out_tag   (chain_tag[4][0]),
    .chain_out_data  (chain_data[4][0]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[25:24]),
    .scan_out        (tile_scan_out[25:24])
  );

  gemm_tile u_tile_3_1 (
    .clk             (clk),
    .rst_n           (tile_rst_n[1]),
    .row_data        (row_data[3]),
    .col_data        (col_data[1]),
    .ctl_beat        (ctl_beat[1]),
    .ctl_end         (ctl_end[1]),
    .ctl_row_format  (ctl_row_format[1]),
    .ctl_col_format  (ctl_col_format[1]),
    .ctl_commit      (ctl_commit[1]),
    .ctl_restore     (ctl_restore[1]),
    .ctl_clear       (ctl_clear[1]),
    .chain_in_valid  (chain_valid[3][1]),
    .chain_in_kind   (chain_kind[3][1]),
    .chain_in_tag    (chain_tag[3][1]),
    .chain_in_data   (chain_data[3][1]),
    .chain_out_valid (chain_valid[4][1]),
    .chain_out_kind  (chain_kind[4][1]),
    .chain_out_tag   (chain_tag[4][1]),
    .chain_out_data  (chain_data[4][1]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[27:26]),
    .scan_out        (tile_scan_out[27:26])
  );

  gemm_tile u_tile_3_2 (
    .clk             (clk),
    .rst_n           (tile_rst_n[2]),
    .row_data        (row_data[3]),
    .col_data        (col_data[2]),
    .ctl_beat        (ctl_beat[2]),
    .ctl_end         (ctl_end[2]),
    .ctl_row_format  (ctl_row_format[2]),
    .ctl_col_format  (ctl_col_format[2]),
    .ctl_commit      (ctl_commit[2]),
    .ctl_restore     (ctl_restore[2]),
    .ctl_clear       (ctl_clear[2]),
    .chain_in_valid  (chain_valid[3][2]),
    .chain_in_kind   (chain_kind[3][2]),
    .chain_in_tag    (chain_tag[3][2]),
    .chain_in_data   (chain_data[3][2]),
    .chain_out_valid (chain_valid[4][2]),
    .chain_out_kind  (chain_kind[4][2]),
    .chain_out_tag   (chain_tag[4][2]),
    .chain_out_data  (chain_data[4][2]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[29:28]),
    .scan_out        (tile_scan_out[29:28])
  );

  gemm_tile u_tile_3_3 (
    .clk             (clk),
    .rst_n           (tile_rst_n[3]),
    .row_data        (row_data[3]),
    .col_data        (col_data[3]),
    .ctl_beat        (ctl_beat[3]),
    .ctl_end         (ctl_end[3]),
    .ctl_row_format  (ctl_row_format[3]),
    .ctl_col_format  (ctl_col_format[3]),
    .ctl_commit      (ctl_commit[3]),
    .ctl_restore     (ctl_restore[3]),
    .ctl_clear       (ctl_clear[3]),
    .chain_in_valid  (chain_valid[3][3]),
    .chain_in_kind   (chain_kind[3][3]),
    .chain_in_tag    (chain_tag[3][3]),
    .chain_in_data   (chain_data[3][3]),
    .chain_out_valid (chain_valid[4][3]),
    .chain_out_kind  (chain_kind[4][3]),
    .chain_out_tag   (chain_tag[4][3]),
    .chain_out_data  (chain_data[4][3]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[31:30]),
    .scan_out        (tile_scan_out[31:30])
  );

  // scan edge registers
  scan_edge #(
    .CHAINS (32)
  ) u_scan_edge (
    .clk           (clk),
    .scan_in       (scan_in[31:0]),
    .tile_scan_in  (tile_scan_in),
    .tile_scan_out (tile_scan_out),
    .scan_out      (scan_out[31:0])
  );

  assign scan_out[37:32] = 6'd0;

  // drain and status
  drain_collector #(
    .SOUTH_STAGES   (SOUTH_STAGES),
    .BUFFER_ENTRIES (DRAIN_BUFFER_ENTRIES),
    .RETURN_STAGES  (DRAIN_RETURN_STAGES)
  ) u_drain_collector (
    .clk           (clk),
    .rst_n         (drain_rst_n),
    .pin_rst_n     (pin_rst_n),
    .scan_en       (scan_en),
    .bottom_valid  (bottom_valid),
    .bottom_kind   (bottom_kind),
    .bottom_data   (bottom_data),
    .release_sums  (release_sums),
    .sums_ready    (sums_ready),
    .actual        (actual),
    .drain_valid   (drain_valid),
    .drain_ready   (drain_ready),
    .drain_data    (drain_data),
    .credit_return (drain_return)
  );

  status_port #(
    .TRANSPORT_STAGES (STATUS_TRANSPORT_STAGES),
    .RETURN_STAGES    (STATUS_RETURN_STAGES)
  ) u_status_port (
    .clk           (clk),
    .rst_n         (status_rst_n),
    .pin_rst_n     (pin_rst_n),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word          (word),
    .status_valid  (status_valid),
    .status_ready  (status_ready),
    .status_data   (status_data),
    .credit_return (status_return)
  );

endmodule
