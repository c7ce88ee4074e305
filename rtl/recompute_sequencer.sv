// The sequencer runs the check, commit, recovery and replay, the clears and
// the drains, and forms the status words. The router's events start its
// work: the end of a microbatch starts a check, and a packet starts a drain
// or a clear. Every command is registered here and the router is resumed one
// cycle later, so op_ready rises as the last command reaches the tiles.
module recompute_sequencer #(
  parameter int DRAIN_CREDITS = 17
) (
  input  logic        clk,
  input  logic        rst_n,

  // router
  input  logic        batch_end,
  input  logic        drain_request,
  input  logic        clear_request,
  input  logic        protocol_error,
  input  logic [1:0]  replay_limit,
  output logic        resume,
  output logic        enter_recovery,
  output logic [3:0]  mask,

  // comparator and collector
  input  logic        result_valid,
  input  logic [15:0] mismatch,
  input  logic [15:0] not_finite,
  output logic        release_sums,

  // tiles
  output logic [3:0]  commit,
  output logic        clear,
  output logic [3:0]  inject_valid,
  output logic [1:0]  inject_kind,
  output logic [3:0]  inject_tag,

  // expected sums
  output logic [15:0] commit_sums,
  output logic [15:0] forced_sums,

  // drain credits
  input  logic        drain_return,

  // status
  input  logic        status_return,
  output logic        word_valid,
  output logic [23:0] word
);

  localparam logic [1:0] KIND_SUM = 2'd0;
  localparam logic [1:0] KIND_REQUEST = 2'd1;

  // The tiles leave reset one cycle after the top, so the first clear waits
  // a few cycles to be sure it finds them running.
  localparam int BOOT_CYCLES = 4;

  typedef enum logic [2:0] {
    BOOT,
    CLEAR,
    RESUME,
    OPEN,
    CHECK,
    DRAIN
  } state_t;

  state_t      state;
  logic [2:0]  boot_count;
  logic        clear_after;
  logic [6:0]  drain_count;
  logic [5:0]  credits;
  logic        status_credit;
  logic        error_seen;
  logic [7:0]  microbatch;
  logic [1:0]  replay;

  logic [3:0]  column_fail;
  logic [3:0]  column_not_finite;
  logic        failed;
  logic        forced;
  logic [3:0]  committed;
  logic        decide;
  logic        issue;
  logic        drain_done;

  // check outcome
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      column_fail[c] = mask[c] & (mismatch[4*c +: 4] != 4'd0);
      column_not_finite[c] = mask[c] & (not_finite[4*c +: 4] != 4'd0);
    end
  end

  assign failed = (column_fail != 4'd0);
  assign forced = failed & (replay >= replay_limit);
  assign committed = forced ? mask : (mask & ~column_fail);
  assign decide = (state == CHECK) & result_valid & status_credit;

  // drain reads
  assign issue = (state == DRAIN) & ~drain_count[6] & (credits != 6'd0);
  assign drain_done = drain_count[6] & (credits == 6'(DRAIN_CREDITS));

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BOOT;
      boot_count <= 3'd0;
      clear_after <= 1'b0;
      drain_count <= 7'd0;
    end else begin
      case (state)
        BOOT: begin
          boot_count <= boot_count + 3'd1;
          if (boot_count == 3'(BOOT_CYCLES - 1)) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          state <= RESUME;
        end
        RESUME: begin
          state <= OPEN;
        end
        OPEN: begin
          if (batch_end) begin
            state <= CHECK;
          end else if (drain_request) begin
            state <= DRAIN;
            clear_after <= clear_request;
            drain_count <= 7'd0;
          end else if (clear_request) begin
            state <= CLEAR;
          end
        end
        CHECK: begin
          if (decide) begin
            state <= RESUME;
          end
        end
        DRAIN: begin
          if (issue) begin
            drain_count <= drain_count + 7'd1;
          end
          if (drain_done & clear_after) begin
            state <= CLEAR;
          end else if (drain_done) begin
            state <= RESUME;
          end
        end
        default: begin
          state <= BOOT;
        end
      endcase
    end
  end

  // check and replay state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= 4'hf;
      replay <= 2'd0;
      microbatch <= 8'd0;
    end else if (state == CLEAR) begin
      mask <= 4'hf;
      replay <= 2'd0;
      microbatch <= 8'd0;
    end else if (decide) begin
      if (failed & ~forced) begin
        mask <= column_fail;
        replay <= replay + 2'd1;
      end else begin
        mask <= 4'hf;
        replay <= 2'd0;
        microbatch <= microbatch + 8'd1;
      end
    end
  end

  // commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resume <= 1'b0;
      enter_recovery <= 1'b0;
      release_sums <= 1'b0;
      commit <= 4'd0;
      clear <= 1'b0;
      commit_sums <= 16'd0;
      forced_sums <= 16'd0;
    end else begin
      resume <= (state == RESUME);
      enter_recovery <= decide & failed & ~forced;
      release_sums <= decide;
      commit <= decide ? committed : 4'd0;
      clear <= (state == CLEAR);
      for (int c = 0; c < 4; c++) begin
        commit_sums[4*c +: 4] <= (decide & committed[c]) ? 4'hf : 4'h0;
        forced_sums[4*c +: 4] <= (decide & forced & mask[c]) ? mismatch[4*c +: 4] : 4'h0;
      end
    end
  end

  // chain heads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_valid <= 4'd0;
      inject_kind <= KIND_SUM;
      inject_tag <= 4'd0;
    end else if ((state == OPEN) & batch_end) begin
      inject_valid <= 4'hf;
      inject_kind <= KIND_SUM;
      inject_tag <= 4'd0;
    end else if (issue) begin
      // drain beat n reads row n / 4 of tile column n mod 4
      inject_valid <= 4'd1 << drain_count[1:0];
      inject_kind <= KIND_REQUEST;
      inject_tag <= {drain_count[5:4], drain_count[3:2]};
    end else begin
      inject_valid <= 4'd0;
    end
  end

  // drain credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 6'(DRAIN_CREDITS);
    end else begin
      credits <= credits - {5'd0, issue} + {5'd0, drain_return};
    end
  end

  // status word
  // An error seen in the cycle of a word goes into the next word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_credit <= 1'b1;
      error_seen <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      status_credit <= (status_credit & ~decide) | status_return;
      error_seen <= (error_seen & ~decide) | protocol_error;
      word_valid <= decide;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      word <= {mask, error_seen, forced, replay, microbatch, column_not_finite, column_fail};
    end
  end

endmodule
