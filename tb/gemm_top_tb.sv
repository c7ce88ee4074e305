`timescale 1ns/1ps

// Self-checking testbench of gemm_top, driven from the model's cases

module gemm_top_tb;

  localparam int OP_DEPTH = 16384;
  localparam int DRAIN_DEPTH = 4096;
  localparam int STATUS_DEPTH = 2048;
  localparam int DRAIN_BEATS = 64;
  localparam int MACS_PER_BEAT = 256;
  localparam int CHECK_LIMIT = 64;
  localparam int READY_RISE = 9;
  localparam int RESET_MIN = 4;
  localparam int RESET_OPEN = 2;
  localparam int STALL_LIMIT = 2000;
  localparam int QUIET_CYCLES = 128;

  // roles of the operand lines
  localparam int ROLE_BEAT = 0;
  localparam int ROLE_LAST = 1;
  localparam int ROLE_DROPPED = 2;
  localparam int ROLE_RESTORE = 3;
  localparam int ROLE_PACKET = 4;
  localparam int ROLE_CLEAR = 5;
  localparam int ROLE_DRAIN = 6;
  localparam int ROLE_ERROR = 7;

  // inputs while the block is in reset
  localparam int TRAFFIC_IDLE = 0;
  localparam int TRAFFIC_HOLD = 1;
  localparam int TRAFFIC_RANDOM = 2;
  localparam int TRAFFIC_STALL = 3;

  // where a run is cut short by the next reset
  localparam int STOP_NONE = 0;
  localparam int STOP_BEATS = 1;
  localparam int STOP_CHECK = 2;
  localparam int STOP_DRAIN = 3;
  localparam int STOP_STATUS = 4;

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

  // run settings
  string test_name;
  string case_name;
  string case_list [8];
  int case_count;
  int seed;
  real period_ns;
  int cycle_limit;
  bit backpressure;
  bit trace;
  bit tile_netlist;
  bit failed;

  // case contents
  logic [275:0] op_line [OP_DEPTH];
  logic [127:0] drain_line [DRAIN_DEPTH];
  logic [23:0] status_line [STATUS_DEPTH];
  logic [31:0] case_lengths [3];
  logic [2:0] op_role [OP_DEPTH];
  logic [127:0] placed_drain [DRAIN_BEATS];
  bit op_first [OP_DEPTH];
  int op_length;
  int drain_length;
  int status_length;
  int planned_checks;
  int planned_drains;
  int first_last_line;

  // Placement of the case. Output columns may move anywhere, taking their
  // tile column's status bits and restore mask along. Output rows stay in
  // their tile row and keep the pairs of the column sum (e0 + e1) + (e2 + e3).
  // The terms of a group are summed exactly, so beats move within aligned
  // groups of four.
  bit placement;
  int passes;
  int row_place [16];
  int column_place [16];
  int tile_column_place [4];
  int beat_position [OP_DEPTH];
  int beats_scaled;

  // monitor state
  int cycle;
  bit judged;
  bit active;
  bit rst_prev;
  int reset_cycle;
  int since_release;
  bit ready_seen;
  int worst_ready;
  int op_index;
  int drain_count;
  int status_count;
  int checks_issued;
  int drains_issued;
  int last_progress;
  bit expect_take;
  bit block_next;
  string block_reason;
  bit waiting_next;
  bit waiting_clean;
  int last_beat_cycle;
  int worst_check;
  int checks_measured;
  int batch_first_cycle;
  int batch_beats;
  longint total_macs;
  longint total_batch_cycles;
  int drain_first_cycle;
  int held_cycle;
  bit drain_held;
  bit drain_valid_prev;
  bit drain_ready_prev;
  logic [127:0] drain_data_prev;
  bit status_valid_prev;
  bit status_ready_prev;
  logic [23:0] status_data_prev;
  int lost_beats;
  int lost_drain_beats;
  int lost_words;

  // driver state
  logic [31:0] random_state;
  int offered_index;
  int gap_left;
  int drain_stall;
  int status_stall;
  bit source_on;

  function automatic string hex_text(logic [127:0] value, int digits);
    string text;
    text = "";
    for (int n = digits - 1; n >= 0; n--)
      text = {text, $sformatf("%h", value[4 * n +: 4])};
    return text;
  endfunction

  task automatic fail(string message);
    if (!failed)
      $display("BENCH FAIL %s (cycle %0d, case %s)", message, cycle, case_name);
    failed = 1;
    $finish;
  endtask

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

  function automatic logic [271:0] random_payload();
    logic [271:0] value;
    for (int n = 0; n < 9; n++)
      value[32 * n +: 32] = random_word();
    return value;
  endfunction

  // case files
  task automatic load_case(string name);
    case_name = name;
    $readmemh({"tests/cases/", name, ".len.hex"}, case_lengths);
    op_length = int'(case_lengths[0]);
    drain_length = int'(case_lengths[1]);
    status_length = int'(case_lengths[2]);
    if (op_length < 1 || op_length > OP_DEPTH || drain_length > DRAIN_DEPTH || status_length > STATUS_DEPTH)
      fail($sformatf("case lengths %0d, %0d, %0d are out of range", op_length, drain_length, status_length));
    $readmemh({"tests/cases/", name, ".op.hex"}, op_line, 0, op_length - 1);
    if (drain_length > 0)
      $readmemh({"tests/cases/", name, ".drain.hex"}, drain_line, 0, drain_length - 1);
    if (status_length > 0)
      $readmemh({"tests/cases/", name, ".status.hex"}, status_line, 0, status_length - 1);
  endtask

  // Walk the stream as the sequencer must see it. A failing check that is not
  // forced starts recovery, which drops every beat up to a restore beat, and
  // packets are dropped from the restore to the end of the replay.
  task automatic plan_case();
    bit within_batch;
    bit replay_due;
    bit recovery;
    logic [1:0] kind;
    logic last;
    logic [271:0] data;
    logic [23:0] word;

    within_batch = 0;
    replay_due = 0;
    recovery = 0;
    planned_checks = 0;
    planned_drains = 0;
    first_last_line = -1;
    for (int line = 0; line < op_length; line++) begin
      kind = op_line[line][274:273];
      last = op_line[line][272];
      data = op_line[line][271:0];
      op_first[line] = 0;
      if (recovery) begin
        op_role[line] = kind == 2 ? 3'(ROLE_RESTORE) : 3'(ROLE_DROPPED);
        recovery = kind != 2;
        replay_due = kind == 2;
      end else if (kind == 0) begin
        op_first[line] = !within_batch;
        within_batch = 1;
        op_role[line] = 3'(ROLE_BEAT);
        if (last) begin
          op_role[line] = 3'(ROLE_LAST);
          within_batch = 0;
          replay_due = 0;
          if (first_last_line < 0)
            first_last_line = line;
          if (planned_checks < status_length) begin
            word = status_line[planned_checks];
            recovery = word[3:0] != 0 && !word[18];
          end
          planned_checks++;
        end
      end else if (kind == 1 && !within_batch && !replay_due) begin
        op_role[line] = data[16] ? 3'(ROLE_DRAIN) : data[17] ? 3'(ROLE_CLEAR) : 3'(ROLE_PACKET);
        if (data[16])
          planned_drains++;
      end else begin
        op_role[line] = 3'(ROLE_ERROR);
      end
    end
    if (planned_checks != status_length)
      fail($sformatf("the stream makes %0d checks, the case lists %0d status words", planned_checks, status_length));
    if (planned_drains * DRAIN_BEATS != drain_length)
      fail($sformatf("the stream asks for %0d drains, the case lists %0d drain beats", planned_drains, drain_length));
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

  task automatic shuffle(inout int order [4]);
    int other;
    int held;
    for (int n = 3; n > 0; n--) begin
      other = random_below(n + 1);
      held = order[n];
      order[n] = order[other];
      order[other] = held;
    end
  endtask

  task automatic choose_placement();
    int order [4];
    int pairs;
    for (int n = 0; n < 16; n++) begin
      row_place[n] = n;
      column_place[n] = n;
    end
    for (int c = 0; c < 4; c++)
      tile_column_place[c] = c;
    if (!placement)
      return;

    shuffle(tile_column_place);
    for (int c = 0; c < 4; c++) begin
      for (int p = 0; p < 4; p++)
        order[p] = p;
      shuffle(order);
      for (int p = 0; p < 4; p++)
        column_place[4 * c + p] = 4 * tile_column_place[c] + order[p];
    end
    for (int r = 0; r < 4; r++) begin
      for (int k = 0; k < 4; k++)
        order[k] = k;
      if (random_below(2) == 1) begin
        order[0] = 1;
        order[1] = 0;
      end
      if (random_below(2) == 1) begin
        order[2] = 3;
        order[3] = 2;
      end
      pairs = random_below(2) == 1 ? 2 : 0;
      for (int k = 0; k < 4; k++)
        row_place[4 * r + k] = 4 * r + (order[k] ^ pairs);
    end
  endtask

  function automatic logic [127:0] place_half(logic [127:0] half, bit rows);
    logic [127:0] placed;
    for (int n = 0; n < 16; n++)
      placed[8 * (rows ? row_place[n] : column_place[n]) +: 8] = half[8 * n +: 8];
    return placed;
  endfunction

  function automatic logic [3:0] place_mask(logic [3:0] mask);
    logic [3:0] placed;
    for (int c = 0; c < 4; c++)
      placed[tile_column_place[c]] = mask[c];
    return placed;
  endfunction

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

  // Rows times 2^shift and columns times 2^-shift leave every product as it
  // was, and the checksum of the rows scales with them.
  task automatic scale_beat(inout logic [271:0] data, bit swap, bit row_format, bit col_format);
    int low;
    int high;
    int shift;
    int field;
    int row_base;
    int column_base;

    row_base = swap ? 128 : 0;
    column_base = swap ? 0 : 128;
    low = -8;
    high = 8;
    for (int n = 0; n < 16; n++) begin
      fp8_room(data[row_base + 8 * n +: 8], row_format, 1, low, high);
      fp8_room(data[column_base + 8 * n +: 8], col_format, -1, low, high);
    end
    field = int'(data[270:263]);
    if (data[270:256] != 0 && (field < 1 || field > 254)) begin
      low = low > 0 ? low : 0;
      high = high < 0 ? high : 0;
    end else if (data[270:256] != 0) begin
      low = low > 1 - field ? low : 1 - field;
      high = high < 254 - field ? high : 254 - field;
    end

    // the ends of the range reach the largest and smallest exponents
    case (random_below(3))
      0: shift = low;
      1: shift = high;
      default: shift = low + random_below(high - low + 1);
    endcase
    if (shift != 0)
      beats_scaled++;
    for (int n = 0; n < 16; n++) begin
      data[row_base + 8 * n +: 8] = fp8_scaled(data[row_base + 8 * n +: 8], row_format, shift);
      data[column_base + 8 * n +: 8] = fp8_scaled(data[column_base + 8 * n +: 8], col_format, -shift);
    end
    if (data[270:256] != 0)
      data[270:263] = 8'(field + shift);
  endtask

  task automatic place_case();
    bit swap;
    bit row_format;
    bit col_format;
    logic [271:0] data;
    int role;
    int position;
    logic [275:0] line;
    logic [271:0] group [4];
    int order [4];
    logic [127:0] beat;
    logic [23:0] word;

    // operands and restore masks, under the settings in force
    swap = 0;
    row_format = 0;
    col_format = 0;
    position = 0;
    beats_scaled = 0;
    for (int n = 0; n < op_length; n++) begin
      line = op_line[n];
      role = int'(op_role[n]);
      if (line[274:273] == 0) begin
        line[127:0] = place_half(line[127:0], !swap);
        line[255:128] = place_half(line[255:128], swap);
      end
      if (placement && (role == ROLE_BEAT || role == ROLE_LAST)) begin
        data = line[271:0];
        scale_beat(data, swap, row_format, col_format);
        line[271:0] = data;
      end
      if (line[274:273] == 2)
        line[3:0] = place_mask(line[3:0]);
      if ((role == ROLE_PACKET || role == ROLE_CLEAR || role == ROLE_DRAIN) && line[0]) begin
        row_format = line[1];
        col_format = line[2];
        swap = line[3];
      end
      op_line[n] = line;
      if (op_first[n])
        position = 0;
      beat_position[n] = -1;
      if (role == ROLE_BEAT || role == ROLE_LAST) begin
        beat_position[n] = position;
        position++;
      end
    end

    // beats within aligned groups, the last flag staying in place
    for (int n = 0; n + 3 < op_length && placement; n++) begin
      if (beat_position[n] >= 0 && beat_position[n] % 4 == 0 && beat_position[n + 3] == beat_position[n] + 3) begin
        for (int k = 0; k < 4; k++) begin
          group[k] = op_line[n + k][271:0];
          order[k] = k;
        end
        shuffle(order);
        for (int k = 0; k < 4; k++)
          op_line[n + k][271:0] = group[order[k]];
      end
    end

    // status words
    for (int n = 0; n < status_length; n++) begin
      word = status_line[n];
      word[3:0] = place_mask(word[3:0]);
      word[7:4] = place_mask(word[7:4]);
      word[23:20] = place_mask(word[23:20]);
      status_line[n] = word;
    end

    // drain beats: row i and tile column c of each drain
    for (int first = 0; first < drain_length; first += DRAIN_BEATS) begin
      for (int n = 0; n < DRAIN_BEATS; n++)
        placed_drain[n] = drain_line[first + n];
      for (int n = 0; n < DRAIN_BEATS; n++) begin
        for (int p = 0; p < 4; p++)
          beat[32 * (column_place[4 * (n % 4) + p] % 4) +: 32] = placed_drain[n][32 * p +: 32];
        drain_line[first + 4 * row_place[n / 4] + tile_column_place[n % 4]] = beat;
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

  // port monitor
  always @(posedge clk) begin
    bit op_taken;
    bit drain_taken;
    bit status_taken;
    logic [275:0] line;
    int role;
    int check_cycles;

    cycle = cycle + 1;
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: %0d cycles", cycle_limit));

    // scan edge registers
    // The tiles' RTL ties scan_out low, and it also stands for the tile in
    // sign-off's gate simulation, so chains 0 to 31 show zeros once the edge
    // registers have been clocked. With the tiles' own netlists
    // (+tile_netlist) each chain ends on a real flop, so the check is off.
    if (!tile_netlist && cycle > 2 && scan_out[31:0] != '0)
      fail($sformatf("scan_out[31:0] is %h with the tile chains tied low", scan_out[31:0]));

    // cycles of a reset
    reset_cycle = rst_n ? 0 : reset_cycle + 1;

    // The ports still work in the first two cycles of a reset, so a transfer
    // there is only counted as lost.
    if (!rst_n && reset_cycle <= RESET_OPEN) begin
      lost_beats += int'(op_valid && op_ready);
      lost_drain_beats += int'(drain_valid && drain_ready);
      lost_words += int'(status_valid && status_ready);
    end
    if (!rst_n && reset_cycle > RESET_OPEN && (op_ready || drain_valid || status_valid))
      fail($sformatf("op_ready %0b, drain_valid %0b, status_valid %0b in cycle %0d of a reset", op_ready, drain_valid,
                     status_valid, reset_cycle));

    if (!rst_n) begin
      judged = 1;
      since_release = 0;
      ready_seen = 0;
      expect_take = 0;
      block_next = 0;
      waiting_next = 0;
    end else if (judged) begin
      since_release++;

      // first rise of op_ready
      // The outputs seen at the n-th edge with rst_n high were set by the
      // edge before it, so op_ready is first seen high at edge READY_RISE + 1.
      if (since_release <= READY_RISE && (op_ready || drain_valid || status_valid))
        fail($sformatf("op_ready %0b, drain_valid %0b, status_valid %0b %0d cycles after reset", op_ready, drain_valid,
                       status_valid, since_release - 1));
      if (since_release == READY_RISE + 1 && !op_ready)
        fail($sformatf("op_ready still low %0d cycles after reset", READY_RISE));
      if (op_ready && !ready_seen && since_release - 1 > worst_ready)
        worst_ready = since_release - 1;
      if (op_ready)
        ready_seen = 1;

      // held outputs
      if (rst_prev && drain_valid_prev && !drain_ready_prev && (!drain_valid || drain_data != drain_data_prev))
        fail("drain_valid fell or drain_data changed while drain_ready was low");
      if (rst_prev && status_valid_prev && !status_ready_prev && (!status_valid || status_data != status_data_prev))
        fail("status_valid fell or status_data changed while status_ready was low");
    end

    if (rst_n && judged && active) begin
      op_taken = op_valid && op_ready;
      drain_taken = drain_valid && drain_ready;
      status_taken = status_valid && status_ready;

      // operand port
      if (expect_take && op_valid && !op_taken)
        fail($sformatf("beat %0d inside a microbatch was not taken in the cycle after the one before it", op_index));
      if (waiting_next && (!op_valid || !drain_ready || !status_ready))
        waiting_clean = 0;
      expect_take = 0;
      if (op_taken) begin
        if (op_index >= op_length)
          fail("a transfer with no beat offered");
        if (block_next)
          fail($sformatf("beat %0d taken in the cycle after %s", op_index, block_reason));
        if (drain_count < drains_issued * DRAIN_BEATS && cycle != held_cycle + 1)
          fail($sformatf("beat %0d taken before drain beat %0d left", op_index, drains_issued * DRAIN_BEATS - 1));
        if (waiting_next && status_count + 1 < checks_issued)
          fail($sformatf("check %0d ended while status word %0d was still in the port", checks_issued - 1, status_count));
        if (waiting_next) begin
          check_cycles = cycle - last_beat_cycle - 1;
          if (waiting_clean) begin
            checks_measured++;
            if (check_cycles > worst_check)
              worst_check = check_cycles;
            if (check_cycles > CHECK_LIMIT)
              fail($sformatf("check of status word %0d took %0d cycles", checks_issued - 1, check_cycles));
          end
          waiting_next = 0;
        end

        line = op_line[op_index];
        role = int'(op_role[op_index]);
        if (op_first[op_index]) begin
          batch_first_cycle = cycle;
          batch_beats = 0;
        end
        if (role == ROLE_BEAT || role == ROLE_LAST)
          batch_beats++;
        block_next = 0;
        if (line[274:273] == 0 && line[272]) begin
          block_next = 1;
          block_reason = $sformatf("last beat %0d", op_index);
        end
        if (role == ROLE_BEAT && cycle != held_cycle + 1)
          expect_take = 1;
        if (role == ROLE_DRAIN || role == ROLE_CLEAR)
          held_cycle = cycle;
        if (role == ROLE_LAST) begin
          checks_issued++;
          last_beat_cycle = cycle;
          waiting_next = 1;
          // A last beat taken behind a drain or clear packet waits in the
          // port, so its check time cannot be seen and is not measured.
          waiting_clean = cycle != held_cycle + 1;
          total_macs += longint'(batch_beats) * MACS_PER_BEAT;
          total_batch_cycles += longint'(cycle - batch_first_cycle + 1);
        end
        if (role == ROLE_DRAIN)
          drains_issued++;
        op_index++;
      end else begin
        block_next = 0;
      end

      // drain port
      if (drain_count % DRAIN_BEATS != 0 && !drain_ready)
        drain_held = 0;
      if (drain_valid && drain_count >= drains_issued * DRAIN_BEATS)
        fail($sformatf("drain_valid with no drain beat due (%0d beats so far)", drain_count));
      if (drain_taken) begin
        if (drain_data != drain_line[drain_count])
          fail($sformatf("drain beat %0d: got %s, expected %s", drain_count,
                         hex_text(drain_data, 32), hex_text(drain_line[drain_count], 32)));
        if (drain_count % DRAIN_BEATS == 0) begin
          drain_first_cycle = cycle;
          drain_held = 1;
        end
        if (drain_count % DRAIN_BEATS == DRAIN_BEATS - 1 && drain_held && cycle - drain_first_cycle != DRAIN_BEATS - 1)
          fail($sformatf("drain %0d took %0d cycles with drain_ready high", drain_count / DRAIN_BEATS, cycle - drain_first_cycle + 1));
        drain_count++;
      end

      // status port
      if (status_valid && status_count >= checks_issued)
        fail($sformatf("status_valid with no check due (%0d words so far)", status_count));
      if (status_taken) begin
        if (status_data != status_line[status_count])
          fail($sformatf("status word %0d: got %s, expected %s", status_count,
                         hex_text(128'(status_data), 6), hex_text(128'(status_line[status_count]), 6)));
        status_count++;
      end

      if (op_taken || drain_taken || status_taken)
        last_progress = cycle;
      if (trace && (op_taken || drain_taken || status_taken))
        $display("%0d: beats %0d, drain beats %0d, status words %0d", cycle, op_index, drain_count, status_count);
    end

    rst_prev = rst_n;
    drain_valid_prev = drain_valid;
    drain_ready_prev = drain_ready;
    drain_data_prev = drain_data;
    status_valid_prev = status_valid;
    status_ready_prev = status_ready;
    status_data_prev = status_data;
  end

  // operand source and output readiness, set at the falling edge
  function automatic int pick_gap();
    int draw;
    if (!backpressure)
      return 0;
    draw = random_below(100);
    if (draw < 60)
      return 0;
    if (draw < 90)
      return 1 + random_below(4);
    return 5 + random_below(16);
  endfunction

  task automatic scramble_operands();
    op_kind = 2'(random_word());
    op_last = random_word() % 2 == 1;
    op_data = random_payload();
  endtask

  task automatic drive();
    if (!source_on) begin
      op_valid = 0;
      scramble_operands();
    end else if (op_valid && offered_index == op_index && op_index < op_length) begin
      op_valid = 1;
    end else if (gap_left > 0) begin
      op_valid = 0;
      scramble_operands();
      gap_left--;
    end else if (op_index < op_length) begin
      op_valid = 1;
      op_kind = op_line[op_index][274:273];
      op_last = op_line[op_index][272];
      op_data = op_line[op_index][271:0];
      offered_index = op_index;
      gap_left = pick_gap();
    end else begin
      op_valid = 0;
      scramble_operands();
    end

    // Even drains see a random drain_ready and odd ones a steady one. Now
    // and then a ready stays low for longer than a check.
    if (backpressure) begin
      if (drain_stall > 0)
        drain_stall--;
      else if (random_below(200) == 0)
        drain_stall = 60 + random_below(150);
      if (status_stall > 0)
        status_stall--;
      else if (random_below(100) == 0)
        status_stall = 60 + random_below(150);
      drain_ready = (drain_count / DRAIN_BEATS) % 2 == 1 || (drain_stall == 0 && random_below(100) < 55);
      status_ready = status_stall == 0 && random_below(100) < 60;
    end else begin
      drain_ready = 1;
      status_ready = 1;
    end
  endtask

  task automatic scramble_inputs();
    op_valid = random_word() % 2 == 1;
    scramble_operands();
    drain_ready = random_word() % 2 == 1;
    status_ready = random_word() % 2 == 1;
  endtask

  // one case from reset, optionally cut short
  task automatic apply_reset(int length, int traffic);
    for (int n = 0; n < length; n++) begin
      rst_n = 0;
      if (traffic == TRAFFIC_RANDOM) begin
        scramble_inputs();
      end else if (traffic == TRAFFIC_STALL) begin
        drain_ready = 0;
        status_ready = 0;
      end else begin
        if (traffic == TRAFFIC_IDLE) begin
          op_valid = 0;
          scramble_operands();
        end
        drain_ready = random_word() % 2 == 1;
        status_ready = random_word() % 2 == 1;
      end
      @(negedge clk);
    end
  endtask

  task automatic run_case(string name, int reset_length, int traffic, int stop, int stop_at);
    bit done;

    load_case(name);
    plan_case();
    choose_placement();
    place_case();
    active = 0;
    apply_reset(reset_length, traffic);

    // a beat is offered in the first cycle after reset
    rst_n = 1;
    op_index = 0;
    drain_count = 0;
    status_count = 0;
    checks_issued = 0;
    drains_issued = 0;
    offered_index = -1;
    gap_left = 0;
    last_progress = cycle;
    source_on = 1;
    active = 1;
    drive();

    done = 0;
    while (!done) begin
      @(negedge clk);
      drive();
      case (stop)
        STOP_BEATS: done = op_index >= stop_at;
        STOP_CHECK: done = checks_issued > 0 && cycle - last_beat_cycle >= stop_at;
        STOP_DRAIN: done = drain_count >= stop_at;
        STOP_STATUS: done = status_valid;
        default: done = op_index == op_length && drain_count == drain_length && status_count == status_length;
      endcase
      if (cycle - last_progress > STALL_LIMIT)
        fail($sformatf("no transfer for %0d cycles: %0d of %0d beats taken, %0d of %0d drain beats, %0d of %0d status words",
                       STALL_LIMIT, op_index, op_length, drain_count, drain_length, status_count, status_length));
    end
    if (stop != STOP_NONE)
      return;

    // nothing more may come out, and the port must open again
    repeat (QUIET_CYCLES) begin
      @(negedge clk);
      drive();
    end
    if (!op_ready)
      fail("op_ready low at the end of the case");
    active = 0;
    source_on = 0;
    $display("case %s: %0d beats (%0d scaled), %0d drain beats, %0d status words checked", name, op_length, beats_scaled,
             drain_length, status_length);
  endtask

  // Resets from a random start, alone, and in a microbatch, a check, a status
  // word and a drain. Inputs held into a reset give the ports transfers in its
  // first two cycles, which must be lost.
  task automatic reset_sequence(string name);
    rst_n = 1;
    repeat (20 + random_below(200)) begin
      @(negedge clk);
      scramble_inputs();
    end
    run_case(name, RESET_MIN, TRAFFIC_RANDOM, STOP_NONE, 0);
    repeat (random_below(8)) begin
      @(negedge clk);
      drive();
    end
    run_case(name, RESET_MIN, TRAFFIC_IDLE, STOP_BEATS, 1 + random_below(first_last_line + 1));
    run_case(name, RESET_MIN, TRAFFIC_HOLD, STOP_BEATS, 1 + random_below(op_length - 1));
    run_case(name, RESET_MIN, TRAFFIC_HOLD, STOP_CHECK, 0);
    run_case(name, RESET_MIN, TRAFFIC_HOLD, STOP_CHECK, 1 + random_below(40));
    run_case(name, RESET_MIN, TRAFFIC_HOLD, STOP_STATUS, 0);
    run_case(name, RESET_MIN, TRAFFIC_STALL, STOP_STATUS, 0);
    if (planned_drains == 0)
      fail("the reset case has no drain to interrupt");
    run_case(name, RESET_MIN, TRAFFIC_HOLD, STOP_DRAIN, 1 + random_below(DRAIN_BEATS - 2));
    run_case(name, RESET_MIN, TRAFFIC_STALL, STOP_DRAIN, 1 + random_below(DRAIN_BEATS - 2));
    run_case(name, RESET_MIN + 1 + random_below(8), TRAFFIC_HOLD, STOP_NONE, 0);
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
    reset_cycle = 0;
    since_release = 0;
    ready_seen = 0;
    worst_ready = 0;
    op_index = 0;
    drain_count = 0;
    status_count = 0;
    checks_issued = 0;
    drains_issued = 0;
    last_progress = 0;
    expect_take = 0;
    block_next = 0;
    block_reason = "";
    waiting_next = 0;
    waiting_clean = 0;
    last_beat_cycle = 0;
    worst_check = 0;
    checks_measured = 0;
    batch_first_cycle = 0;
    batch_beats = 0;
    total_macs = 0;
    total_batch_cycles = 0;
    drain_first_cycle = 0;
    held_cycle = -2;
    drain_held = 0;
    drain_valid_prev = 0;
    drain_ready_prev = 0;
    drain_data_prev = '0;
    status_valid_prev = 0;
    status_ready_prev = 0;
    status_data_prev = '0;
    lost_beats = 0;
    lost_drain_beats = 0;
    lost_words = 0;
    offered_index = -1;
    gap_left = 0;
    drain_stall = 0;
    status_stall = 0;
    source_on = 0;
    op_length = 0;
    drain_length = 0;
    status_length = 0;
  end

  initial begin
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    split_cases(case_name);
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e3779b9 ^ 32'(seed);
    cycle_limit = 200000;
    void'($value$plusargs("cycles=%d", cycle_limit));
    backpressure = test_name == "backpressure";
    placement = test_name != "workload";
    void'($value$plusargs("placement=%d", placement));
    passes = 1;
    void'($value$plusargs("passes=%d", passes));
    trace = $test$plusargs("trace");
    tile_netlist = $test$plusargs("tile_netlist");

    rst_n = 0;
    op_valid = 0;
    op_kind = 0;
    op_last = 0;
    op_data = '0;
    drain_ready = 0;
    status_ready = 0;
    scan_en = 0;
    scan_in = '0;

    for (int pass = 0; pass < passes; pass++) begin
      if (test_name == "reset")
        reset_sequence(case_list[0]);
      for (int n = 0; n < case_count && test_name != "reset"; n++)
        run_case(case_list[n], 8, TRAFFIC_IDLE, STOP_NONE, 0);
    end

    $display("op_ready rose at most %0d cycles after reset", worst_ready);
    $display("lost in the first two cycles of a reset: %0d beats, %0d drain beats, %0d status words", lost_beats,
             lost_drain_beats, lost_words);
    if (test_name == "reset" && (lost_beats == 0 || lost_drain_beats == 0 || lost_words == 0))
      fail("some port saw no transfer in the first two cycles of a reset");
    if (checks_measured > 0)
      $display("FIGURE check_cycles %0d", worst_check);
    if (test_name == "workload" && total_batch_cycles > 0) begin
      if (total_macs % total_batch_cycles == 0)
        $display("FIGURE macs_per_cycle %0d", total_macs / total_batch_cycles);
      else
        $display("FIGURE macs_per_cycle %.3f", real'(total_macs) / real'(total_batch_cycles));
    end
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
