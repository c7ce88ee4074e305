// Tile control: beat groups, the lane schedule, column sums, drain and commands.
//
// Beats fill the two buffer groups in turn, and a group that is full, or
// padded at the end of a microbatch, goes to the lanes for four cycles, one
// row a cycle. A row's selects then travel down one-hot pipelines to the
// register file read three cycles later and to its write six cycles later.
// After the last group a fixed program reads the entries and forms the local
// column sums, and the column-sum token from above is held until they are
// ready. Drain tokens pass in two cycles, reading a row on their way.

module tile_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       ctl_beat,
  input  logic       ctl_end,
  input  logic       ctl_row_format,
  input  logic       ctl_col_format,
  input  logic       ctl_commit,
  input  logic       ctl_restore,
  input  logic       ctl_clear,

  input  logic       chain_in_valid,
  input  logic [1:0] chain_in_kind,
  input  logic [3:0] chain_in_tag,

  // operand buffer
  output logic       buffer_write,
  output logic       buffer_write_group,
  output logic [1:0] buffer_write_slot,
  output logic [7:0] buffer_read_row,
  output logic [1:0] buffer_read_group,
  output logic [3:0] buffer_read_mask,
  output logic       row_format,
  output logic       col_format,

  // register file and checkpoint bank
  output logic [3:0] read_row_next,
  output logic [3:0] write_row,
  output logic       write_checkpoint,
  output logic       write_zero,
  output logic       checkpoint_load,
  output logic       checkpoint_zero,

  // lanes
  output logic       addend_read,
  output logic       addend_result,
  output logic       addend_hold,
  output logic       load_temporary,
  output logic       augend_temporary_next,
  output logic       augend_chain_next,

  // column chain
  output logic       chain_in_load,
  output logic       chain_out_sum,
  output logic [3:0] drain_row,
  output logic       chain_out_valid,
  output logic [1:0] chain_out_kind,
  output logic [3:0] chain_out_tag
);

  localparam logic [1:0] KIND_SUM     = 2'd0;
  localparam logic [1:0] KIND_REQUEST = 2'd1;
  localparam logic [1:0] KIND_DATA    = 2'd2;

  // input register

  logic rst_q;
  logic beat_q;
  logic end_q;
  logic commit_q;
  logic restore_q;
  logic clear_q;
  logic row_format_q;
  logic col_format_q;

  always_ff @(posedge clk) begin
    rst_q        <= rst_n;
    row_format_q <= ctl_row_format;
    col_format_q <= ctl_col_format;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      beat_q    <= 1'b0;
      end_q     <= 1'b0;
      commit_q  <= 1'b0;
      restore_q <= 1'b0;
      clear_q   <= 1'b0;
    end else begin
      beat_q    <= ctl_beat;
      end_q     <= ctl_end;
      commit_q  <= ctl_commit;
      restore_q <= ctl_restore;
      clear_q   <= ctl_clear;
    end
  end

  // commands

  assign write_checkpoint = restore_q;
  assign write_zero       = clear_q;
  assign checkpoint_load  = commit_q | clear_q;
  assign checkpoint_zero  = clear_q;

  // beat groups

  logic       write_group_q;
  logic [1:0] write_slot_q;
  logic [1:0][3:0] present_q;
  logic [1:0][1:0] format_q;
  logic [1:0] ready_q;
  logic       read_group_q;
  logic       complete;
  logic [1:0][3:0] present_next;
  logic       available;

  // A beat and the end of its microbatch never share a cycle.
  assign complete = (beat_q && write_slot_q == 2'd3) || (end_q && write_slot_q != 2'd0);

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      present_next[g] = present_q[g];
      if (beat_q && write_group_q == 1'(g)) begin
        present_next[g] = (write_slot_q == 2'd0) ? 4'b0001 : present_q[g] | (4'b0001 << write_slot_q);
      end
    end
  end

  assign buffer_write       = beat_q;
  assign buffer_write_group = write_group_q;
  assign buffer_write_slot  = write_slot_q;

  // lane schedule

  logic [3:0] first_row_q;
  logic [3:0] second_row_q;
  logic [3:0] third_row_q;
  logic [3:0] issue_row_q;
  logic [3:0] operand_row_q;
  logic [3:0] add_row_q;
  logic [3:0] write_row_q;
  logic [1:0] first_group_q;
  logic [3:0] first_mask_q;
  logic [1:0] first_format_q;
  logic       start;

  logic [3:0] first_row_next;
  logic [1:0] first_group_next;

  assign available        = ready_q[read_group_q] || (complete && write_group_q == read_group_q);
  assign start            = available && (first_row_q == 4'd0 || first_row_q[3]);
  assign first_row_next   = start ? 4'b0001 : {first_row_q[2:0], 1'b0};
  assign first_group_next = start ? (read_group_q ? 2'b10 : 2'b01) : first_group_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      write_group_q <= 1'b0;
      write_slot_q  <= 2'd0;
      present_q     <= '0;
      ready_q       <= 2'd0;
      read_group_q  <= 1'b0;
      first_row_q   <= 4'd0;
      first_group_q <= 2'd0;
      first_mask_q  <= 4'd0;
      buffer_read_row <= 8'd0;
    end else begin
      if (beat_q) begin
        write_slot_q <= write_slot_q + 2'd1;
      end
      if (complete) begin
        write_group_q <= !write_group_q;
        write_slot_q  <= 2'd0;
      end
      present_q <= present_next;

      for (int g = 0; g < 2; g++) begin
        ready_q[g] <= (ready_q[g] || (complete && write_group_q == 1'(g)))
                   && !(start && read_group_q == 1'(g));
      end

      first_row_q <= first_row_next;
      if (start) begin
        read_group_q  <= !read_group_q;
        first_group_q <= first_group_next;
        first_mask_q  <= present_next[read_group_q];
      end
      buffer_read_row <= {first_row_next & {4{first_group_next[1]}}, first_row_next & {4{first_group_next[0]}}};
    end
  end

  // formats are taken with the first beat of each group
  always_ff @(posedge clk) begin
    if (beat_q && write_slot_q == 2'd0) begin
      format_q[write_group_q] <= {row_format_q, col_format_q};
    end
    if (start) begin
      first_format_q <= format_q[read_group_q];
    end
  end

  assign buffer_read_group = first_group_q;
  assign buffer_read_mask  = first_mask_q;
  assign row_format        = first_format_q[1];
  assign col_format        = first_format_q[0];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      second_row_q  <= 4'd0;
      third_row_q   <= 4'd0;
      issue_row_q   <= 4'd0;
      operand_row_q <= 4'd0;
      add_row_q     <= 4'd0;
      write_row_q   <= 4'd0;
    end else begin
      second_row_q  <= first_row_q;
      third_row_q   <= second_row_q;
      issue_row_q   <= third_row_q;
      operand_row_q <= issue_row_q;
      add_row_q     <= operand_row_q;
      write_row_q   <= add_row_q;
    end
  end

  assign write_row = write_row_q;

  // column sum program
  // It starts once the microbatch has ended and no group is left. Step n is
  // high in the n+1-th cycle after the start, and the first read waits for
  // the write of the last group's first row.
  //   step 2, 3, 4, 5  read rows 0 to 3, taking rows 0 and 2 into the addend
  //   step 6           temporary = e0 + e1
  //   step 8           addend = e2 + e3
  //   step 9           augend is the temporary
  //   step 12          addend = L, held until the token is sent

  logic        ending_q;
  logic [12:0] step_q;
  logic        program_start;
  logic        sum_ready_q;
  logic        token_held;
  logic        issue;
  logic [2:0]  issued_q;

  assign program_start = ending_q && first_row_q == 4'd0 && ready_q == 2'd0 && !complete;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      ending_q    <= 1'b0;
      step_q      <= 13'd0;
      sum_ready_q <= 1'b0;
      issued_q    <= 3'd0;
    end else begin
      ending_q    <= (ending_q || end_q) && !program_start;
      step_q      <= {step_q[11:0], program_start};
      sum_ready_q <= augend_chain_next;
      issued_q    <= {issued_q[1:0], issue};
    end
  end

  assign addend_read      = step_q[2] | step_q[4];
  assign load_temporary   = step_q[6];
  assign addend_result    = step_q[8] | step_q[12];
  assign addend_hold      = sum_ready_q;

  assign augend_temporary_next = step_q[8];
  assign augend_chain_next     = step_q[12] || (sum_ready_q && !issue);

  // column chain input
  // A column-sum token stays in the input register until the local sums are
  // ready. Nothing else arrives meanwhile, since drains never overlap a check.

  logic       in_valid_q;
  logic [1:0] in_kind_q;
  logic [3:0] in_tag_q;
  logic [1:0] hops;
  logic       drain_read;
  logic       drain_pass;
  logic [3:0] sum_tag_q;

  assign token_held    = in_valid_q && in_kind_q == KIND_SUM;
  assign issue         = sum_ready_q && token_held;
  assign chain_in_load = !token_held || issue;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      in_valid_q <= 1'b0;
    end else if (chain_in_load) begin
      in_valid_q <= chain_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (chain_in_load) begin
      in_kind_q <= chain_in_kind;
      in_tag_q  <= chain_in_tag;
    end
    if (issue) begin
      sum_tag_q <= in_tag_q;
    end
  end

  assign hops       = in_tag_q[3:2];
  assign drain_read = in_valid_q && in_kind_q == KIND_REQUEST && hops == 2'd0;
  assign drain_pass = in_valid_q && (in_kind_q == KIND_DATA || (in_kind_q == KIND_REQUEST && hops != 2'd0));

  // register file read
  // Each lane registers its own copy of the read selects, so they reach
  // only its own read port. A drain read has its own row select, because it
  // must land in the output register in the same cycle that the request
  // sits in the input register.

  assign read_row_next = third_row_q | step_q[4:1];

  always_comb begin
    drain_row = 4'd0;
    drain_row[in_tag_q[1:0]] = drain_read;
  end

  // column chain output

  assign chain_out_sum  = issued_q[2];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      chain_out_valid <= 1'b0;
      chain_out_kind  <= 2'd0;
      chain_out_tag   <= 4'd0;
    end else begin
      chain_out_valid <= chain_out_sum || drain_read || drain_pass;
      if (chain_out_sum) begin
        chain_out_kind <= KIND_SUM;
        chain_out_tag  <= sum_tag_q;
      end else if (drain_read) begin
        chain_out_kind <= KIND_DATA;
        chain_out_tag  <= in_tag_q;
      end else if (in_kind_q == KIND_REQUEST) begin
        chain_out_kind <= KIND_REQUEST;
        chain_out_tag  <= {hops - 2'd1, in_tag_q[1:0]};
      end else begin
        chain_out_kind <= in_kind_q;
        chain_out_tag  <= in_tag_q;
      end
    end
  end

endmodule
