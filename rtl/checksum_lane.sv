// Checksum lane: eight expected column sums from the BF16 row checksums.
//
// Beats are collected eight to a group in a transpose buffer of two groups,
// and a microbatch's last group is padded with zero beats. A full group then
// gives one column a cycle the eight-term dot product of the checksums with
// that column's operands, which is added into the column's expected sum, so
// each sum is revisited every eight cycles. The sums are kept here and loaded
// from outside for a restore, a forced commit or a clear.

module checksum_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [15:0]  beat_checksum,
  input  logic [63:0]  beat_columns,
  input  logic         col_format,
  input  logic [7:0]   update_mask,
  input  logic         batch_end,

  output logic         idle,
  output logic [255:0] expected,
  input  logic [7:0]   load,
  input  logic [255:0] load_value
);

  // beat groups

  logic       write_group_q;
  logic [2:0] write_slot_q;
  logic [1:0][7:0] present_q;
  logic [1:0][7:0] present_next;
  logic [1:0] ready_q;
  logic       read_group_q;
  logic       complete;
  logic       available;
  logic       start;
  logic [7:0] column_q;

  assign complete = (beat_valid && write_slot_q == 3'd7) || (batch_end && (write_slot_q != 3'd0 || beat_valid));

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      present_next[g] = present_q[g];
      if (beat_valid && write_group_q == 1'(g)) begin
        present_next[g] = (write_slot_q == 3'd0) ? 8'd1 : present_q[g] | (8'd1 << write_slot_q);
      end
    end
  end

  assign available = ready_q[read_group_q] || (complete && write_group_q == read_group_q);
  assign start     = available && (column_q == 8'd0 || column_q[7]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_group_q <= 1'b0;
      write_slot_q  <= 3'd0;
      present_q     <= '0;
      ready_q       <= 2'd0;
      read_group_q  <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_slot_q <= write_slot_q + 3'd1;
      end
      if (complete) begin
        write_group_q <= !write_group_q;
        write_slot_q  <= 3'd0;
      end
      present_q <= present_next;
      for (int g = 0; g < 2; g++) begin
        ready_q[g] <= (ready_q[g] || (complete && write_group_q == 1'(g)))
                   && !(start && read_group_q == 1'(g));
      end
      if (start) begin
        read_group_q <= !read_group_q;
      end
    end
  end

  // Format and update mask are taken with the first beat of each group. A
  // one-beat group can start in the cycle of that beat, so the start looks
  // at the next state.
  logic [1:0]      group_format_q;
  logic [1:0][7:0] group_update_q;
  logic [1:0]      group_format_next;
  logic [1:0][7:0] group_update_next;

  always_comb begin
    group_format_next = group_format_q;
    group_update_next = group_update_q;
    if (beat_valid && write_slot_q == 3'd0) begin
      group_format_next[write_group_q] = col_format;
      group_update_next[write_group_q] = update_mask;
    end
  end

  always_ff @(posedge clk) begin
    group_format_q <= group_format_next;
    group_update_q <= group_update_next;
  end

  // transpose buffer

  logic [15:0] slot_checksum [2][8];
  logic [63:0] slot_columns  [2][8];

  for (genvar g = 0; g < 2; g++) begin : g_group
    for (genvar k = 0; k < 8; k++) begin : g_slot
      logic        slot_clk;
      logic [15:0] checksum;
      logic [63:0] columns;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (beat_valid && write_group_q == 1'(g) && write_slot_q == 3'(k)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        checksum <= beat_checksum;
        columns  <= beat_columns;
      end

      assign slot_checksum[g][k] = checksum;
      assign slot_columns[g][k]  = columns;
    end
  end

  // column schedule
  // A group gives one column a cycle. The column operands are read here,
  // and the checksums, which stay put for the whole group, one cycle later.

  logic [1:0] group_q;
  logic [7:0] mask_q;
  logic       format_q;
  logic [7:0] update_q;
  logic [7:0] stage_column_q [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_q <= 8'd0;
      group_q  <= 2'd0;
      mask_q   <= 8'd0;
    end else begin
      column_q <= start ? 8'd1 : {column_q[6:0], 1'b0};
      if (start) begin
        group_q <= read_group_q ? 2'b10 : 2'b01;
        mask_q  <= present_next[read_group_q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      format_q <= group_format_next[read_group_q];
      update_q <= group_update_next[read_group_q];
    end
  end

  logic [63:0] operands;

  always_comb begin
    operands = '0;
    for (int k = 0; k < 8; k++) begin
      for (int g = 0; g < 2; g++) begin
        for (int j = 0; j < 8; j++) begin
          operands[8*k +: 8] = operands[8*k +: 8]
                             | (slot_columns[g][k][8*j +: 8] & {8{group_q[g] & column_q[j]}});
        end
      end
      operands[8*k +: 8] = operands[8*k +: 8] & {8{mask_q[k]}};
    end
  end

  logic [63:0] operands_q;
  logic [1:0]  checksum_group_q;
  logic [7:0]  checksum_mask_q;
  logic        operand_format_q;

  always_ff @(posedge clk) begin
    operands_q       <= operands;
    checksum_group_q <= group_q;
    checksum_mask_q  <= mask_q;
    operand_format_q <= format_q;
  end

  // A column that the microbatch does not update is computed but not written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        stage_column_q[s] <= 8'd0;
      end
    end else begin
      stage_column_q[0] <= column_q & update_q;
      for (int s = 1; s < 8; s++) begin
        stage_column_q[s] <= stage_column_q[s-1];
      end
    end
  end

  // decode

  logic [7:0]  checksum_sign;
  logic [63:0] checksum_exponent;
  logic [63:0] checksum_significand;
  logic [7:0]  checksum_zero;
  logic [7:0]  checksum_infinite;
  logic [7:0]  checksum_nan;
  logic [7:0]  column_sign;
  logic [39:0] column_exponent;
  logic [31:0] column_significand;
  logic [7:0]  column_zero;
  logic [7:0]  column_infinite;
  logic [7:0]  column_nan;

  // BF16 subnormals read as zero
  always_comb begin
    logic [15:0] value;
    for (int k = 0; k < 8; k++) begin
      value = (slot_checksum[0][k] & {16{checksum_group_q[0]}})
            | (slot_checksum[1][k] & {16{checksum_group_q[1]}});
      value = value & {16{checksum_mask_q[k]}};
      checksum_sign[k]               = value[15];
      checksum_exponent[8*k +: 8]    = value[14:7];
      checksum_zero[k]               = value[14:7] == 8'd0;
      checksum_significand[8*k +: 8] = checksum_zero[k] ? 8'd0 : {1'b1, value[6:0]};
      checksum_infinite[k]           = value[14:7] == 8'hFF && value[6:0] == 7'd0;
      checksum_nan[k]                = value[14:7] == 8'hFF && value[6:0] != 7'd0;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_beat
    fp8_decode u_column (
      .value       (operands_q[8*k +: 8]),
      .format      (operand_format_q),
      .sign        (column_sign[k]),
      .exponent    (column_exponent[5*k +: 5]),
      .significand (column_significand[4*k +: 4]),
      .zero        (column_zero[k]),
      .infinite    (column_infinite[k]),
      .nan         (column_nan[k])
    );
  end

  // dot product
  // The exponent offset turns the largest sum of the BF16 and biased FP8
  // exponents into the FP32 biased exponent of the sum's top bit.

  logic        dot_sign;
  logic [26:0] dot_magnitude;
  logic [4:0]  dot_leading_zeros;
  logic [9:0]  dot_exponent;
  logic        dot_zero;
  logic        dot_infinite;
  logic        dot_nan;

  fp_dot_product #(
    .TERMS             (8),
    .LEFT_EXPONENT     (8),
    .LEFT_SIGNIFICAND  (8),
    .RIGHT_EXPONENT    (5),
    .RIGHT_SIGNIFICAND (4),
    .WIDTH             (27)
  ) u_dot (
    .clk               (clk),
    .left_sign         (checksum_sign),
    .left_exponent     (checksum_exponent),
    .left_significand  (checksum_significand),
    .left_zero         (checksum_zero),
    .left_infinite     (checksum_infinite),
    .left_nan          (checksum_nan),
    .right_sign        (column_sign),
    .right_exponent    (column_exponent),
    .right_significand (column_significand),
    .right_zero        (column_zero),
    .right_infinite    (column_infinite),
    .right_nan         (column_nan),
    .exponent_offset   (operand_format_q ? -10'sd11 : -10'sd3),
    .sign              (dot_sign),
    .magnitude         (dot_magnitude),
    .leading_zeros     (dot_leading_zeros),
    .exponent          (dot_exponent),
    .zero              (dot_zero),
    .infinite          (dot_infinite),
    .nan               (dot_nan)
  );

  logic        addend_sign;
  logic [26:0] addend_magnitude;
  logic [4:0]  addend_leading_zeros;
  logic [9:0]  addend_exponent;
  logic        addend_zero;
  logic        addend_infinite;
  logic        addend_nan;

  always_ff @(posedge clk) begin
    addend_sign          <= dot_sign;
    addend_magnitude     <= dot_magnitude;
    addend_leading_zeros <= dot_leading_zeros;
    addend_exponent      <= dot_exponent;
    addend_zero          <= dot_zero;
    addend_infinite      <= dot_infinite;
    addend_nan           <= dot_nan;
  end

  // expected sums
  // The sum is read a cycle ahead of its add, so the read mux stays out of
  // the adder's first stage. It is written back four cycles later, well
  // within the eight-cycle revisit.

  logic [31:0] sum;
  logic [31:0] augend;

  always_ff @(posedge clk) begin
    augend <= '0;
    for (int j = 0; j < 8; j++) begin
      if (stage_column_q[2][j]) begin
        augend <= expected[32*j +: 32];
      end
    end
  end

  fp_add #(
    .WIDTH (27)
  ) u_add (
    .clk                  (clk),
    .augend               (augend),
    .addend_sign          (addend_sign),
    .addend_magnitude     (addend_magnitude),
    .addend_leading_zeros (addend_leading_zeros),
    .addend_exponent      (addend_exponent),
    .addend_zero          (addend_zero),
    .addend_infinite      (addend_infinite),
    .addend_nan           (addend_nan),
    .sum                  (sum)
  );

  for (genvar j = 0; j < 8; j++) begin : g_sum
    logic        sum_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_column_q[6][j] | load[j]),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      value <= load[j] ? load_value[32*j +: 32] : sum;
    end

    assign expected[32*j +: 32] = value;
  end

  // idle

  logic [7:0] in_flight;

  always_comb begin
    in_flight = '0;
    for (int s = 0; s < 7; s++) begin
      in_flight = in_flight | stage_column_q[s];
    end
  end

  assign idle = write_slot_q == 3'd0 && ready_q == 2'd0 && column_q == 8'd0 && in_flight == 8'd0;

endmodule
