`timescale 1ns/1ps

// Self-checking testbench of one gemm_tile, driven from the model's tile cases

module gemm_tile_tb;

  localparam int COMMAND_DEPTH = 16384;
  localparam int SUM_DEPTH = 1024;
  localparam int ROW_DEPTH = 1024;
  localparam int QUEUE_DEPTH = 16;
  localparam int TOKEN_LATENCY = 2;
  localparam int SUM_LIMIT = 400;
  localparam int RESET_MIN = 4;
  localparam int READY_SETTLE = 8;

  localparam int OP_BEAT = 0;
  localparam int OP_END = 1;
  localparam int OP_COMMIT = 2;
  localparam int OP_RESTORE = 3;
  localparam int OP_CLEAR = 4;
  localparam int OP_DRAIN = 5;

  localparam logic [1:0] KIND_SUM = 2'd0;
  localparam logic [1:0] KIND_REQUEST = 2'd1;
  localparam logic [1:0] KIND_DATA = 2'd2;

  logic clk;
  logic rst_n;
  logic [31:0] row_data;
  logic [31:0] col_data;
  logic ctl_beat;
  logic ctl_end;
  logic ctl_row_format;
  logic ctl_col_format;
  logic ctl_commit;
  logic ctl_restore;
  logic ctl_clear;
  logic chain_in_valid;
  logic [1:0] chain_in_kind;
  logic [3:0] chain_in_tag;
  logic [127:0] chain_in_data;
  logic chain_out_valid;
  logic [1:0] chain_out_kind;
  logic [3:0] chain_out_tag;
  logic [127:0] chain_out_data;
  logic scan_en;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  gemm_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .row_data(row_data),
    .col_data(col_data),
    .ctl_beat(ctl_beat),
    .ctl_end(ctl_end),
    .ctl_row_format(ctl_row_format),
    .ctl_col_format(ctl_col_format),
    .ctl_commit(ctl_commit),
    .ctl_restore(ctl_restore),
    .ctl_clear(ctl_clear),
    .chain_in_valid(chain_in_valid),
    .chain_in_kind(chain_in_kind),
    .chain_in_tag(chain_in_tag),
    .chain_in_data(chain_in_data),
    .chain_out_valid(chain_out_valid),
    .chain_out_kind(chain_out_kind),
    .chain_out_tag(chain_out_tag),
    .chain_out_data(chain_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  string case_name;
  string case_list [8];
  int case_count;
  int seed;
  int passes;
  real period_ns;
  int cycle_limit;
  bit gaps;
  bit failed;

  // case contents
  logic [71:0] command_line [COMMAND_DEPTH];
  logic [127:0] chain_in_line [SUM_DEPTH];
  logic [127:0] sum_line [SUM_DEPTH];
  logic [127:0] row_line [ROW_DEPTH];
  logic [31:0] case_lengths [4];
  int command_length;
  int chain_in_length;
  int sum_length;
  int row_length;

  // monitor state
  int cycle;
  bit judged;
  bit active;
  bit rst_prev;
  bit rst_prev2;
  bit sum_pending;
  int sum_sent_cycle;
  logic [127:0] sum_expected;
  int sums_checked;
  int tokens_checked;
  logic [1:0] queue_kind [QUEUE_DEPTH];
  logic [3:0] queue_tag [QUEUE_DEPTH];
  logic [127:0] queue_data [QUEUE_DEPTH];
  bit queue_tag_known [QUEUE_DEPTH];
  bit queue_data_known [QUEUE_DEPTH];
  int queue_due [QUEUE_DEPTH];
  string queue_what [QUEUE_DEPTH];
  int queue_head;
  int queue_tail;

  // Lane and row placement of the case. Lanes are alike and the column sum
  // (e0 + e1) + (e2 + e3) is kept by swaps within and of its pairs, so the
  // expected values only move with the placement.
  int lane_of [4];
  int row_of [4];
  bit placement;

  // driver state
  logic [31:0] random_state;
  int chain_in_next;
  int sum_next;
  int row_next;

  task automatic fail(string message);
    if (!failed)
      $display("BENCH FAIL %s (cycle %0d, case %s)", message, cycle, case_name);
    failed = 1;
    $finish;
  endtask

  function automatic string hex_text(logic [127:0] value);
    return $sformatf("%h", value);
  endfunction

  // xorshift, so a run repeats from its seed whatever the simulator does
  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic [127:0] random_wide();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic logic [31:0] place_columns(logic [31:0] value);
    logic [31:0] placed;
    for (int p = 0; p < 4; p++)
      placed[8 * lane_of[p] +: 8] = value[8 * p +: 8];
    return placed;
  endfunction

  function automatic logic [31:0] place_rows(logic [31:0] value);
    logic [31:0] placed;
    for (int r = 0; r < 4; r++)
      placed[8 * row_of[r] +: 8] = value[8 * r +: 8];
    return placed;
  endfunction

  function automatic logic [127:0] place_lanes(logic [127:0] value);
    logic [127:0] placed;
    for (int p = 0; p < 4; p++)
      placed[32 * lane_of[p] +: 32] = value[32 * p +: 32];
    return placed;
  endfunction

  function automatic int case_row(int entry_row);
    for (int r = 0; r < 4; r++)
      if (row_of[r] == entry_row)
        return r;
    return 0;
  endfunction

  task automatic choose_placement(bit identity);
    int other;
    int held;
    for (int n = 0; n < 4; n++) begin
      lane_of[n] = n;
      row_of[n] = n;
    end
    placement = !identity;
    if (identity)
      return;
    for (int n = 3; n > 0; n--) begin
      other = random_below(n + 1);
      held = lane_of[n];
      lane_of[n] = lane_of[other];
      lane_of[other] = held;
    end
    if (random_below(2) == 1) begin
      row_of[0] = 1;
      row_of[1] = 0;
    end
    if (random_below(2) == 1) begin
      row_of[2] = 3;
      row_of[3] = 2;
    end
    if (random_below(2) == 1)
      for (int r = 0; r < 4; r++)
        row_of[r] = row_of[r] ^ 2;
    $display("lanes %0d %0d %0d %0d, rows %0d %0d %0d %0d", lane_of[0], lane_of[1], lane_of[2], lane_of[3], row_of[0],
             row_of[1], row_of[2], row_of[3]);
  endtask

  // case files
  task automatic load_case(string name);
    case_name = name;
    $readmemh({"tests/cases/tile_", name, ".len.hex"}, case_lengths);
    command_length = int'(case_lengths[0]);
    chain_in_length = int'(case_lengths[1]);
    sum_length = int'(case_lengths[2]);
    row_length = int'(case_lengths[3]);
    if (command_length < 1 || command_length > COMMAND_DEPTH || chain_in_length > SUM_DEPTH || sum_length > SUM_DEPTH
        || row_length > ROW_DEPTH)
      fail($sformatf("case lengths %0d, %0d, %0d, %0d are out of range", command_length, chain_in_length, sum_length, row_length));
    $readmemh({"tests/cases/tile_", name, ".cmd.hex"}, command_line, 0, command_length - 1);
    if (chain_in_length > 0)
      $readmemh({"tests/cases/tile_", name, ".chain_in.hex"}, chain_in_line, 0, chain_in_length - 1);
    if (sum_length > 0)
      $readmemh({"tests/cases/tile_", name, ".sums.hex"}, sum_line, 0, sum_length - 1);
    if (row_length > 0)
      $readmemh({"tests/cases/tile_", name, ".rows.hex"}, row_line, 0, row_length - 1);
  endtask

  // comma-separated case names of the run
  task automatic split_cases(string names);
    int start;
    case_count = 0;
    start = 0;
    for (int n = 0; n <= names.len(); n++) begin
      if (n == names.len() || names.getc(n) == 8'h2c) begin
        if (n > start && case_count < 8) begin
          case_list[case_count] = names.substr(start, n - 1);
          case_count++;
        end
        start = n + 1;
      end
    end
  endtask

  // clock
  initial begin
    clk = 0;
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // chain monitor
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: %0d cycles", cycle_limit));

    // The tile takes rst_n into its input register, so its outputs are idle
    // from the second edge of a reset.
    if (judged && !rst_prev && !rst_prev2 && chain_out_valid)
      fail("chain_out_valid high in reset");
    if (!rst_n)
      judged = 1;

    if (rst_n && judged && active) begin
      if (chain_out_valid && chain_out_kind == KIND_SUM) begin
        if (!sum_pending)
          fail("column-sum token with none due");
        if (chain_out_data != sum_expected)
          fail($sformatf("column sums %0d: got %s, expected %s", sums_checked, hex_text(chain_out_data), hex_text(sum_expected)));
        sum_pending = 0;
        sums_checked++;
      end else if (chain_out_valid) begin
        if (queue_head == queue_tail || queue_due[queue_head % QUEUE_DEPTH] != cycle)
          fail($sformatf("drain token kind %0d tag %h with none due", chain_out_kind, chain_out_tag));
        if (chain_out_kind != queue_kind[queue_head % QUEUE_DEPTH])
          fail($sformatf("%s: kind %0d, expected %0d", queue_what[queue_head % QUEUE_DEPTH], chain_out_kind,
                         queue_kind[queue_head % QUEUE_DEPTH]));
        if (queue_tag_known[queue_head % QUEUE_DEPTH] && chain_out_tag != queue_tag[queue_head % QUEUE_DEPTH])
          fail($sformatf("%s: tag %h, expected %h", queue_what[queue_head % QUEUE_DEPTH], chain_out_tag,
                         queue_tag[queue_head % QUEUE_DEPTH]));
        if (queue_data_known[queue_head % QUEUE_DEPTH] && chain_out_data != queue_data[queue_head % QUEUE_DEPTH])
          fail($sformatf("%s: got %s, expected %s", queue_what[queue_head % QUEUE_DEPTH], hex_text(chain_out_data),
                         hex_text(queue_data[queue_head % QUEUE_DEPTH])));
        queue_head++;
        tokens_checked++;
      end
      if (queue_head != queue_tail && queue_due[queue_head % QUEUE_DEPTH] <= cycle)
        fail($sformatf("%s missing %0d cycles after it entered", queue_what[queue_head % QUEUE_DEPTH], TOKEN_LATENCY));
      if (sum_pending && cycle - sum_sent_cycle > SUM_LIMIT)
        fail($sformatf("no column-sum token %0d cycles after the one sent in", SUM_LIMIT));
    end
    rst_prev2 = rst_prev;
    rst_prev = rst_n;
  end

  // inputs, set at the falling edge
  task automatic quiet_inputs();
    ctl_beat = 0;
    ctl_end = 0;
    ctl_commit = 0;
    ctl_restore = 0;
    ctl_clear = 0;
    row_data = random_word();
    col_data = random_word();
    chain_in_valid = 0;
    chain_in_kind = 2'(random_word());
    chain_in_tag = 4'(random_word());
    chain_in_data = random_wide();
  endtask

  task automatic tick();
    @(negedge clk);
    quiet_inputs();
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      tick();
  endtask

  // A token goes in at the coming edge and leaves TOKEN_LATENCY cycles later.
  task automatic expect_token(logic [1:0] kind, logic [3:0] tag, bit tag_known, logic [127:0] data, bit data_known,
                              string what);
    if (queue_tail - queue_head >= QUEUE_DEPTH)
      fail("token queue overflow in the bench");
    queue_kind[queue_tail % QUEUE_DEPTH] = kind;
    queue_tag[queue_tail % QUEUE_DEPTH] = tag;
    queue_tag_known[queue_tail % QUEUE_DEPTH] = tag_known;
    queue_data[queue_tail % QUEUE_DEPTH] = data;
    queue_data_known[queue_tail % QUEUE_DEPTH] = data_known;
    queue_due[queue_tail % QUEUE_DEPTH] = cycle + 1 + TOKEN_LATENCY;
    queue_what[queue_tail % QUEUE_DEPTH] = what;
    queue_tail++;
  endtask

  task automatic send_token(logic [1:0] kind, logic [3:0] tag, logic [127:0] data);
    chain_in_valid = 1;
    chain_in_kind = kind;
    chain_in_tag = tag;
    chain_in_data = data;
  endtask

  // Narrow the exponent shifts that keep a code a normal number. Zeros take
  // any shift, and subnormals and special values take none.
  task automatic fp8_room(logic [7:0] code, bit format, int direction, inout int low, inout int high);
    int field;
    int top;
    field = format ? int'(code[6:2]) : int'(code[6:3]);
    top = format ? 30 : (code[2:0] == 3'd7 ? 14 : 15);
    if (code[6:0] == 0)
      return;
    if (field < 1 || field > top) begin
      low = low > 0 ? low : 0;
      high = high < 0 ? high : 0;
    end else if (direction > 0) begin
      low = low > 1 - field ? low : 1 - field;
      high = high < top - field ? high : top - field;
    end else begin
      low = low > field - top ? low : field - top;
      high = high < field - 1 ? high : field - 1;
    end
  endtask

  function automatic logic [7:0] fp8_scaled(logic [7:0] code, bit format, int shift);
    logic [7:0] scaled;
    scaled = code;
    if (code[6:0] == 0)
      return code;
    if (format)
      scaled[6:2] = 5'(int'(code[6:2]) + shift);
    else
      scaled[6:3] = 4'(int'(code[6:3]) + shift);
    return scaled;
  endfunction

  // Rows times 2^shift and columns times 2^-shift leave every product as it was.
  task automatic scale_beat(inout logic [71:0] command);
    int low;
    int high;
    int shift;
    low = -8;
    high = 8;
    for (int n = 0; n < 4; n++) begin
      fp8_room(command[8 * n +: 8], command[65], 1, low, high);
      fp8_room(command[32 + 8 * n +: 8], command[64], -1, low, high);
    end
    // the ends of the range reach the largest and smallest exponents
    case (random_below(3))
      0: shift = low;
      1: shift = high;
      default: shift = low + random_below(high - low + 1);
    endcase
    for (int n = 0; n < 4; n++) begin
      command[8 * n +: 8] = fp8_scaled(command[8 * n +: 8], command[65], shift);
      command[32 + 8 * n +: 8] = fp8_scaled(command[32 + 8 * n +: 8], command[64], -shift);
    end
  endtask

  // commands
  task automatic do_beat(logic [71:0] command);
    if (placement)
      scale_beat(command);
    ctl_beat = 1;
    ctl_row_format = command[65];
    ctl_col_format = command[64];
    col_data = place_columns(command[63:32]);
    row_data = place_rows(command[31:0]);
    tick();
    if (gaps && random_below(100) < 35)
      idle(1 + random_below(3));
  endtask

  // The terms of a group are summed exactly, so its beats may come in any
  // order, and a short last group may be filled out with zero beats.
  task automatic do_microbatch(int first, int count);
    logic [71:0] group [4];
    int size;
    int other;
    logic [71:0] held;

    for (int start = first; start < first + count; start += 4) begin
      size = first + count - start < 4 ? first + count - start : 4;
      for (int n = 0; n < size; n++)
        group[n] = command_line[start + n];
      if (gaps && size < 4 && random_below(2) == 1) begin
        for (int n = size; n < 4; n++)
          group[n] = {group[0][71:64], 64'd0};
        size = 4;
      end
      if (gaps) begin
        for (int n = size - 1; n > 0; n--) begin
          other = random_below(n + 1);
          held = group[n];
          group[n] = group[other];
          group[other] = held;
        end
      end
      for (int n = 0; n < size; n++)
        do_beat(group[n]);
    end
  endtask

  task automatic do_end();
    int wait_cycles;
    int waited;

    if (chain_in_next >= chain_in_length || sum_next >= sum_length)
      fail("the case has more ends than column-sum lines");
    if (gaps)
      idle(random_below(3));
    ctl_end = 1;
    tick();

    // column-sum token from above, early or after the local sums are ready
    wait_cycles = 0;
    if (gaps)
      wait_cycles = random_below(2) == 1 ? random_below(12) : 30 + random_below(40);
    idle(wait_cycles);
    send_token(KIND_SUM, 4'd0, place_lanes(chain_in_line[chain_in_next]));
    sum_expected = place_lanes(sum_line[sum_next]);
    sum_sent_cycle = cycle + 1;
    sum_pending = 1;
    chain_in_next++;
    sum_next++;
    tick();
    waited = 0;
    while (sum_pending) begin
      tick();
      waited++;
      if (waited > SUM_LIMIT + 8)
        fail("no column-sum token");
    end
    idle(1 + (gaps ? random_below(4) : 0));
  endtask

  task automatic do_command(int op);
    case (op)
      OP_COMMIT: ctl_commit = 1;
      OP_RESTORE: ctl_restore = 1;
      default: ctl_clear = 1;
    endcase
    tick();
    idle(4 + (gaps ? random_below(4) : 0));
  endtask

  // Four drain requests at hops 0 for rows 0 to 3, mixed with tokens that
  // only pass through: requests for tiles below and drain data from above.
  task automatic do_drain();
    int row;
    int passing;
    logic [3:0] tag;
    logic [127:0] data;

    if (row_next + 4 > row_length)
      fail("the case has more drain checks than row lines");
    row = 0;
    passing = gaps ? random_below(5) : 2;
    while (row < 4 || passing > 0) begin
      data = random_wide();
      if (row < 4 && (passing == 0 || random_below(2) == 1)) begin
        tag = {2'd0, 2'(row)};
        send_token(KIND_REQUEST, tag, data);
        expect_token(KIND_DATA, 4'd0, 0, place_lanes(row_line[row_next + case_row(row)]), 1,
                     $sformatf("drain row %0d", row_next + case_row(row)));
        row++;
      end else if (random_below(2) == 1) begin
        tag = {2'(1 + random_below(3)), 2'(random_word())};
        send_token(KIND_REQUEST, tag, data);
        expect_token(KIND_REQUEST, {tag[3:2] - 2'd1, tag[1:0]}, 1, data, 0, $sformatf("request %h passed on", tag));
        passing--;
      end else begin
        tag = 4'(random_word());
        send_token(KIND_DATA, tag, data);
        expect_token(KIND_DATA, tag, 1, data, 1, $sformatf("drain data %h passed on", tag));
        passing--;
      end
      tick();
      if (gaps && random_below(100) < 40)
        idle(1 + random_below(3));
    end
    row_next += 4;
    while (queue_head != queue_tail)
      tick();
    idle(2 + (gaps ? random_below(4) : 0));
  endtask

  task automatic reset_tile(int length);
    for (int n = 0; n < length; n++) begin
      rst_n = 0;
      tick();
    end
    rst_n = 1;
    queue_head = 0;
    queue_tail = 0;
    sum_pending = 0;
    chain_in_next = 0;
    sum_next = 0;
    row_next = 0;
  endtask

  task automatic run_case(string name, int reset_length, int stop_at);
    logic [71:0] command;
    int line;
    int count;
    int sums_before;
    int tokens_before;

    load_case(name);
    active = 0;
    reset_tile(reset_length);
    active = 1;
    sums_before = sums_checked;
    tokens_before = tokens_checked;

    // the top clears every tile after a reset
    idle(READY_SETTLE);
    ctl_clear = 1;
    tick();
    idle(READY_SETTLE);
    line = 0;
    while (line < command_length && (stop_at < 0 || line < stop_at)) begin
      command = command_line[line];
      count = 1;
      case (int'(command[71:68]))
        OP_BEAT: begin
          while (line + count < command_length && command_line[line + count][71:68] == 4'(OP_BEAT))
            count++;
          do_microbatch(line, count);
        end
        OP_END: do_end();
        OP_COMMIT, OP_RESTORE, OP_CLEAR: do_command(int'(command[71:68]));
        OP_DRAIN: do_drain();
        default: fail($sformatf("command %0d has op %0d", line, command[71:68]));
      endcase
      line += count;
    end
    if (stop_at >= 0)
      return;
    idle(32);
    if (chain_in_next != chain_in_length || sum_next != sum_length || row_next != row_length)
      fail("the case lists more column-sum or row lines than its commands use");
    active = 0;
    $display("case tile_%s: %0d commands, %0d column sums, %0d drain tokens checked", name, command_length,
             sums_checked - sums_before, tokens_checked - tokens_before);
  endtask

  // A reset in the middle of a case, then the case again from its start.
  task automatic reset_sequence(string name);
    load_case(name);
    run_case(name, RESET_MIN, 1 + random_below(command_length - 1));
    run_case(name, RESET_MIN, -1);
  endtask

  // Bench state is set in a block of its own. Verilator folds a value set
  // before a branch that waits into the reads after it, which would hide
  // what the monitor counted.
  initial begin
    failed = 0;
    cycle = 0;
    judged = 0;
    active = 0;
    rst_prev = 1;
    rst_prev2 = 1;
    sum_pending = 0;
    sum_sent_cycle = 0;
    sum_expected = '0;
    sums_checked = 0;
    tokens_checked = 0;
    queue_head = 0;
    queue_tail = 0;
    chain_in_next = 0;
    sum_next = 0;
    row_next = 0;
    command_length = 0;
    chain_in_length = 0;
    sum_length = 0;
    row_length = 0;
  end

  initial begin
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    split_cases(case_name);
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    passes = 1;
    void'($value$plusargs("passes=%d", passes));
    random_state = 32'h9e3779b9 ^ 32'(seed);
    cycle_limit = 200000;
    void'($value$plusargs("cycles=%d", cycle_limit));
    gaps = test_name != "workload";

    rst_n = 0;
    ctl_row_format = 0;
    ctl_col_format = 0;
    scan_en = 0;
    scan_in = '0;
    quiet_inputs();

    // each pass with a placement of its own
    for (int pass = 0; pass < passes; pass++) begin
      choose_placement(test_name == "workload");
      if (test_name == "reset")
        reset_sequence(case_list[0]);
      for (int n = 0; n < case_count && test_name != "reset"; n++)
        run_case(case_list[n], 6, -1);
    end

    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
