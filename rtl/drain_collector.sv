// The collector takes the four chain bottoms through the south channel, holds
// the column sums for the comparator and queues drain data for the drain
// port. The drain register loads straight from drain_ready, and every beat
// taken there returns a credit to the sequencer. The sequencer only issues a
// drain read with a credit in hand, so a stall of any length loses nothing.
module drain_collector #(
  parameter int SOUTH_STAGES   = 2,
  parameter int BUFFER_ENTRIES = 16,
  parameter int RETURN_STAGES  = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pin_rst_n,
  input  logic         scan_en,

  // chain bottoms
  input  logic [3:0]   bottom_valid,
  input  logic [1:0]   bottom_kind [4],
  input  logic [127:0] bottom_data [4],

  // check
  input  logic         release_sums,
  output logic         sums_ready,
  output logic [511:0] actual,

  // drain port
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [127:0] drain_data,
  output logic         credit_return
);

  localparam logic [1:0] KIND_SUM = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd2;
  localparam int POINTER_BITS = 5;

  if (BUFFER_ENTRIES > 32) begin : g_buffer_check
    $error("drain_collector has pointers for 32 buffer entries at most");
  end

  logic [3:0]              captured;
  logic [3:0]              arrived_data;
  logic [127:0]            last_data [4];
  logic                    push;
  logic [127:0]            push_data;

  logic [127:0]            entry [BUFFER_ENTRIES];
  logic [127:0]            head;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    buffer_nonempty;
  logic                    drain_load;
  logic                    drain_clk;
  logic [RETURN_STAGES:0]  returned;

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic [SOUTH_STAGES-1:0] stage_valid;
    logic                    last_valid;
    logic [1:0]              last_kind;
    logic                    arrived_sum;
    logic                    sum_clk;
    logic [127:0]            sum;

    // south channel
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= '0;
      end else begin
        stage_valid[0] <= bottom_valid[c];
        for (int s = 1; s < SOUTH_STAGES; s++) begin
          stage_valid[s] <= stage_valid[s-1];
        end
      end
    end

    for (genvar s = 0; s < SOUTH_STAGES; s++) begin : g_stage
      logic         stage_enable;
      logic [1:0]   kind_in;
      logic [127:0] data_in;
      logic         stage_clk;
      logic [1:0]   kind;
      logic [127:0] data;

      if (s == 0) begin : g_first
        assign stage_enable = bottom_valid[c];
        assign kind_in = bottom_kind[c];
        assign data_in = bottom_data[c];
      end else begin : g_next
        assign stage_enable = stage_valid[s-1];
        assign kind_in = g_stage[s-1].kind;
        assign data_in = g_stage[s-1].data;
      end

      clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (stage_enable),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        kind <= kind_in;
        data <= data_in;
      end
    end

    assign last_valid = stage_valid[SOUTH_STAGES-1];
    assign last_kind = g_stage[SOUTH_STAGES-1].kind;
    assign last_data[c] = g_stage[SOUTH_STAGES-1].data;
    assign arrived_sum = last_valid & (last_kind == KIND_SUM);
    assign arrived_data[c] = last_valid & (last_kind == KIND_DATA);

    // column sums
    clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (arrived_sum),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      sum <= last_data[c];
    end

    assign actual[128*c +: 128] = sum;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        captured[c] <= 1'b0;
      end else if (release_sums) begin
        captured[c] <= 1'b0;
      end else if (arrived_sum) begin
        captured[c] <= 1'b1;
      end
    end
  end

  assign sums_ready = &captured;

  // merge
  // Drain reads are issued one a cycle and every column has the same
  // latency, so at most one column delivers drain data in a cycle.
  assign push = |arrived_data;

  always_comb begin
    push_data = '0;
    for (int c = 0; c < 4; c++) begin
      push_data = push_data | (arrived_data[c] ? last_data[c] : 128'd0);
    end
  end

  // drain buffer
  for (genvar i = 0; i < BUFFER_ENTRIES; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < BUFFER_ENTRIES; i++) begin
      head = head | ((read_pointer == POINTER_BITS'(i)) ? entry[i] : 128'd0);
    end
  end

  assign buffer_nonempty = (count != '0);
  assign drain_load = buffer_nonempty & (~drain_valid | drain_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(BUFFER_ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (drain_load) begin
        read_pointer <= (read_pointer == POINTER_BITS'(BUFFER_ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + {{POINTER_BITS{1'b0}}, push} - {{POINTER_BITS{1'b0}}, drain_load};
    end
  end

  // drain register
  // The valid flop also takes the reset pin flop, so it falls a cycle ahead
  // of the collector's own reset copy.
  always_ff @(posedge clk) begin
    if (!rst_n || !pin_rst_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= buffer_nonempty | (drain_valid & ~drain_ready);
    end
  end

  clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_load),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_data <= head;
  end

  // credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= '0;
    end else begin
      returned[0] <= drain_valid & drain_ready;
      for (int s = 1; s <= RETURN_STAGES; s++) begin
        returned[s] <= returned[s-1];
      end
    end
  end

  assign credit_return = returned[RETURN_STAGES];

endmodule
