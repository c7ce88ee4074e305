// The router decodes the head of the operand port, swaps the halves of an
// operand beat into row and column operands and keeps the configuration.
// Packets, restore beats and protocol errors become one-cycle events for the
// sequencer. A last beat, or a packet with drain or clear, closes the router
// until the sequencer resumes it, and in recovery every beat is dropped until
// a restore beat.
module operand_router (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // operand port
  input  logic         head_valid,
  input  logic [1:0]   head_kind,
  input  logic         head_last,
  input  logic [271:0] head_data,
  output logic         take,
  output logic         open_next,

  // sequencer
  input  logic         resume,
  input  logic         enter_recovery,
  input  logic [3:0]   mask,
  output logic         batch_end,
  output logic         drain_request,
  output logic         clear_request,
  output logic         protocol_error,
  output logic [3:0]   restore,

  // operand beat
  output logic         beat_valid,
  output logic [3:0]   tile_beat,
  output logic [127:0] row_operands,
  output logic [127:0] col_operands,
  output logic [15:0]  checksum,

  // configuration
  output logic         row_format,
  output logic         col_format,
  output logic [4:0]   shift,
  output logic [1:0]   replay_limit
);

  localparam logic [1:0] KIND_OPERAND = 2'd0;
  localparam logic [1:0] KIND_PACKET = 2'd1;
  localparam logic [1:0] KIND_RESTORE = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  logic blocked;
  logic recovery;
  logic replay_pending;
  logic in_microbatch;
  logic beat_last;
  logic swap;

  logic operand;
  logic packet;
  logic restore_beat;
  logic reserved;
  logic accept_beat;
  logic last_beat;
  logic packet_accepted;
  logic load;
  logic drain;
  logic clear;
  logic restore_accepted;
  logic error;
  logic block_next;

  logic beat_clk;
  logic config_clk;

  // decode
  assign take = head_valid & ~blocked;
  assign operand = take & (head_kind == KIND_OPERAND);
  assign packet = take & (head_kind == KIND_PACKET);
  assign restore_beat = take & (head_kind == KIND_RESTORE);
  assign reserved = take & (head_kind == KIND_RESERVED);

  assign accept_beat = operand & ~recovery;
  assign last_beat = accept_beat & head_last;
  assign packet_accepted = packet & ~recovery & ~in_microbatch & ~replay_pending;
  assign load = packet_accepted & head_data[0];
  assign drain = packet_accepted & head_data[16];
  assign clear = packet_accepted & head_data[17];
  assign restore_accepted = restore_beat & recovery;

  // A restore beat with a stale mask is still carried out, on the kept mask.
  // Beats dropped in recovery are never errors, because the core sent them
  // before it saw the failing word. A packet between a restore and the end
  // of its replay would mix committed and restored columns, so it is dropped.
  assign error = (reserved & ~recovery)
               | (packet & ~recovery & (in_microbatch | replay_pending))
               | (restore_beat & ~recovery)
               | (restore_accepted & (head_data[3:0] != mask));

  // router state
  assign block_next = (blocked & ~resume) | last_beat | drain | clear;
  assign open_next = ~block_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked <= 1'b1;
      recovery <= 1'b0;
      replay_pending <= 1'b0;
      in_microbatch <= 1'b0;
    end else begin
      blocked <= block_next;
      recovery <= (recovery | enter_recovery) & ~restore_accepted;
      replay_pending <= (replay_pending | restore_accepted) & ~last_beat;
      if (accept_beat) begin
        in_microbatch <= ~head_last;
      end
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      tile_beat <= 4'b0;
      beat_last <= 1'b0;
      batch_end <= 1'b0;
      drain_request <= 1'b0;
      clear_request <= 1'b0;
      protocol_error <= 1'b0;
      restore <= 4'b0;
    end else begin
      beat_valid <= accept_beat;
      tile_beat <= accept_beat ? mask : 4'b0;
      beat_last <= last_beat;
      batch_end <= beat_last;
      drain_request <= drain;
      clear_request <= clear;
      protocol_error <= error;
      restore <= restore_accepted ? mask : 4'b0;
    end
  end

  // operand register
  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept_beat),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    row_operands <= swap ? head_data[255:128] : head_data[127:0];
    col_operands <= swap ? head_data[127:0] : head_data[255:128];
    checksum <= head_data[271:256];
  end

  // configuration
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      row_format <= 1'b0;
      col_format <= 1'b0;
      swap <= 1'b0;
      shift <= 5'd0;
      replay_limit <= 2'd1;
    end else begin
      row_format <= head_data[1];
      col_format <= head_data[2];
      swap <= head_data[3];
      shift <= head_data[8:4];
      replay_limit <= head_data[10:9];
    end
  end

endmodule
