`timescale 1ns/1ps

// Four-state reset of gemm_top: no control output may be unknown after reset

module reset_x_tb;

  localparam int RESET_CYCLES = 4;
  localparam int READY_LIMIT = 24;
  localparam int CYCLES_AFTER_READY = 16;
  localparam int DRAIN_BEATS = 64;
  localparam int WAIT_LIMIT = 400;

  logic clk;
  logic rst_n;
  logic op_valid;
  logic op_ready;
  logic [1:0] op_kind;
  logic op_last;
  logic [271:0] op_data;
  logic drain_valid;
  logic drain_ready;
  logic [127:0] drain_data;
  logic status_valid;
  logic status_ready;
  logic [23:0] status_data;
  logic scan_en;
  logic [37:0] scan_in;
  logic [37:0] scan_out;

  gemm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_kind(op_kind),
    .op_last(op_last),
    .op_data(op_data),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_data(drain_data),
    .status_valid(status_valid),
    .status_ready(status_ready),
    .status_data(status_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial clk = 1'b0;
  always #0.588 clk = ~clk;

  int errors;
  int cycle;
  int ready_cycle;
  logic [127:0] drain_unknown;
  logic [23:0] status_unknown;

  // bit ranges of a mask, for the report
  function automatic string ranges(input logic [127:0] mask, input int width);
    string text;
    int first;
    text = "";
    first = -1;
    for (int b = 0; b <= width; b++) begin
      if (b < width && mask[b]) begin
        if (first < 0) first = b;
      end else if (first >= 0) begin
        if (text != "") text = {text, ","};
        if (b - 1 == first) text = {text, $sformatf("%0d", first)};
        else text = {text, $sformatf("%0d:%0d", b - 1, first)};
        first = -1;
      end
    end
    if (text == "") text = "none";
    return text;
  endfunction

  // One sample, in the middle of a cycle. Icarus gives 1 for $isunknown of
  // a concatenation of known bits, so each output is tested on its own.
  task automatic check_controls(input int cycle);
    if ($isunknown(op_ready) || $isunknown(drain_valid) || $isunknown(status_valid)) begin
      $display("reset-x: cycle %0d: op_ready %b, drain_valid %b, status_valid %b",
               cycle, op_ready, drain_valid, status_valid);
      errors++;
    end
    for (int chain = 0; chain < 38; chain++) begin
      if ($isunknown(scan_out[chain])) begin
        $display("reset-x: cycle %0d: scan_out[%0d] is %b", cycle, chain, scan_out[chain]);
        errors++;
      end
    end
  endtask

  // next cycle of the traffic after reset
  task automatic next_cycle;
    @(negedge clk);
    cycle++;
    check_controls(cycle);
  endtask

  // one beat, offered in the middle of a cycle and held until taken
  task automatic offer(input logic [1:0] kind, input logic last, input logic [271:0] data);
    op_valid = 1'b1;
    op_kind = kind;
    op_last = last;
    op_data = data;
    while (op_ready !== 1'b1) next_cycle();
    next_cycle();
    op_valid = 1'b0;
    op_last = 1'b0;
    op_data = '0;
  endtask

  initial begin
    errors = 0;
    ready_cycle = -1;

    // quiet inputs, reset for the minimum time
    rst_n = 1'b0;
    op_valid = 1'b0;
    op_kind = 2'd0;
    op_last = 1'b0;
    op_data = '0;
    drain_ready = 1'b1;
    status_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // the run means nothing if the simulator starts the flops at 0
    #0.1;
    if (op_ready !== 1'bx || drain_valid !== 1'bx) $fatal(1, "reset-x: flops are known before the first edge");
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Cycle n follows the n-th rising edge that sees rst_n high. The outputs
    // are checked from the release on, RESET_CYCLES edges after reset.
    cycle = 0;
    check_controls(cycle);
    while (ready_cycle < 0 ? cycle < READY_LIMIT : cycle < ready_cycle + CYCLES_AFTER_READY) begin
      next_cycle();
      if (ready_cycle < 0 && op_ready === 1'b1) ready_cycle = cycle;
    end
    for (int b = 0; b < 128; b++) drain_unknown[b] = $isunknown(drain_data[b]);
    for (int b = 0; b < 24; b++) status_unknown[b] = $isunknown(status_data[b]);

    if (ready_cycle < 0) begin
      $display("reset-x: op_ready did not rise within %0d cycles of the release", READY_LIMIT);
      errors++;
    end else begin
      $display("reset-x: op_ready rose %0d cycles after the release", ready_cycle);
    end
    $display("reset-x: cycle %0d: drain_data has %0d of 128 bits unknown (%s)",
             cycle, $countones(drain_unknown), ranges(drain_unknown, 128));
    $display("reset-x: cycle %0d: status_data has %0d of 24 bits unknown (%s)",
             cycle, $countones(status_unknown), ranges({104'd0, status_unknown}, 24));

    // The clear at the end of reset must leave C and the expected sums
    // known, so one all-zero microbatch must give a known status word and a
    // drain must give known beats.
    if (ready_cycle >= 0) begin
      int waited;
      int beats;
      offer(2'd0, 1'b1, '0);
      waited = 0;
      while (status_valid !== 1'b1 && waited < WAIT_LIMIT) begin
        next_cycle();
        waited++;
      end
      if (status_valid !== 1'b1) begin
        $display("reset-x: no status word within %0d cycles of a one-beat microbatch", WAIT_LIMIT);
        errors++;
      end else begin
        $display("reset-x: status word %h after a one-beat microbatch", status_data);
        if ($isunknown(status_data)) errors++;
        next_cycle();
      end

      offer(2'd1, 1'b0, 272'h1 << 16);
      beats = 0;
      waited = 0;
      while (beats < DRAIN_BEATS && waited < WAIT_LIMIT) begin
        if (drain_valid === 1'b1) begin
          if ($isunknown(drain_data)) begin
            $display("reset-x: drain beat %0d is %h", beats, drain_data);
            errors++;
          end
          beats++;
        end
        next_cycle();
        waited++;
      end
      $display("reset-x: %0d drain beats after reset", beats);
      if (beats != DRAIN_BEATS) errors++;
    end

    if (errors == 0) begin
      $display("reset-x: PASS");
      $finish;
    end
    $fatal(1, "reset-x: FAIL, %0d unknown samples or misses", errors);
  end

endmodule
