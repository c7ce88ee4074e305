-- Check and replay of Blairmore-GEMM at the message level

const
  COLUMNS      : 2;
  MICROBATCHES : 2;
  BEATS        : 2;
  LIMIT_MAX    : 3;

  -- Known-bad sequencers, 0 for the one specified:
  --   1  the restore uses the mask of the restore beat
  --   2  no replay limit
  --   3  a clear leaves the checkpoints and the expected-sum copy
  --   4  an operand beat taken in recovery joins the replay
  VARIANT : 0;

type
  Column  : 0..COLUMNS-1;
  Mask    : array [Column] of boolean;
  MaskBits: 0..3;  -- every mask of two columns
  Count   : 0..MICROBATCHES;
  Index   : 0..MICROBATCHES-1;
  Beat    : 0..BEATS-1;
  Length  : 1..BEATS;
  Gen     : 0..1;
  Limit   : 0..LIMIT_MAX;
  Pending : 0..2;

  -- A column's C or expected sums as the prefix of the product that it holds.
  -- Anything that is not a clean prefix is only marked dirty, and err is a
  -- corruption of C that the expected sums do not share.
  Content : record
    gen   : Gen;
    done  : Count;
    part  : Beat;
    dirty : boolean;
    err   : boolean;
  end;

  ItemKind : enum { Operand, Packet, Restore, Reserved };

  Item : record
    kind  : ItemKind;
    gen   : Gen;
    mb    : Index;
    beat  : Beat;
    last  : boolean;
    load  : boolean;
    limit : Limit;
    drain : boolean;
    clears : boolean;
    mask  : Mask;
  end;

  Word : record
    fail   : Mask;
    mb     : Index;
    replay : Limit;
    forced : boolean;
    protocol_error : boolean;
    judged : Mask;
  end;

  Mode : enum { Run, Check, Recovery, Drain, Draining };

var
  -- operand port, one item held on valid
  offer_valid : boolean;
  offer       : Item;

  -- status and drain ports
  status_valid : boolean;
  status       : Word;
  drain_valid  : boolean;
  drain_data   : array [Column] of Content;

  -- recompute sequencer
  seq_mode   : Mode;
  seq_inside : boolean;
  seq_beat   : Beat;
  seq_ended  : Count;
  seq_replay : Limit;
  seq_mask   : Mask;
  seq_limit  : Limit;
  seq_error  : boolean;
  seq_clear  : boolean;
  seq_stash_valid : boolean;
  seq_stash  : Item;

  -- last beat of the check, and whether the last clear removed a product
  check_gen  : Gen;
  check_mb   : Index;
  cleared_data : boolean;

  -- tile columns and expected sums
  taking     : Mask;
  actual     : array [Column] of Content;
  checkpoint : array [Column] of Content;
  expected   : array [Column] of Content;
  expected_copy : array [Column] of Content;
  stuck      : Mask;

  -- core
  core_gen      : Gen;
  core_acked    : Count;
  core_sent     : Count;
  core_beat     : Beat;
  core_length   : array [Index] of Length;
  core_replay   : Limit;
  core_judged   : Mask;
  core_reported : Mask;
  core_restore_due : boolean;
  core_ahead    : boolean;
  core_limit    : Limit;
  core_error    : boolean;
  core_error_check : array [0..1] of boolean;
  core_drain_pending : boolean;
  core_drain_gen  : Gen;
  core_drain_done : Count;

-- functions

function AllMask(): Mask;
var m: Mask;
begin
  for c: Column do m[c] := true; end;
  return m;
end;

function NoMask(): Mask;
var m: Mask;
begin
  for c: Column do m[c] := false; end;
  return m;
end;

function MaskOf(bits: MaskBits): Mask;
var m: Mask;
    rest: MaskBits;
begin
  rest := bits;
  for c: Column do
    m[c] := rest % 2 = 1;
    rest := rest / 2;
  end;
  return m;
end;

function IsEmpty(m: Mask): boolean;
begin
  for c: Column do
    if m[c] then return false; endif;
  end;
  return true;
end;

function Prefix(g: Gen; n: Count): Content;
var x: Content;
begin
  x.gen := (n = 0) ? 0 : g;
  x.done := n;
  x.part := 0;
  x.dirty := false;
  x.err := false;
  return x;
end;

function Dirty(x: Content): Content;
var y: Content;
begin
  y := Prefix(0, 0);
  y.dirty := true;
  y.err := x.err;
  return y;
end;

function Accumulate(x: Content; g: Gen; m: Index; b: Beat; last: boolean): Content;
var y: Content;
begin
  if x.dirty then return x; endif;
  if x.done != m | x.part != b | (x.done + x.part > 0 & x.gen != g) then
    return Dirty(x);
  endif;
  y := x;
  y.gen := g;
  if last then
    y.done := m + 1;
    y.part := 0;
  else
    y.part := b + 1;
  endif;
  return y;
end;

function Differs(a: Content; x: Content): boolean;
begin
  return a.err | a.gen != x.gen | a.done != x.done | a.part != x.part | a.dirty != x.dirty;
end;

function Clean(x: Content; g: Gen; n: Count): boolean;
begin
  return x = Prefix(g, n);
end;

-- A fault corrupts only a column that took beats, and a stuck column
-- corrupts every one of its checks.
function FaultAllowed(hit: Mask): boolean;
begin
  for c: Column do
    if hit[c] & !taking[c] then return false; endif;
    if stuck[c] & taking[c] & !hit[c] then return false; endif;
  end;
  return true;
end;

function Outstanding(): Pending;
begin
  return core_sent - core_acked;
end;

function CoreQuiet(): boolean;
begin
  return !offer_valid & !core_restore_due & core_beat = 0 & Outstanding() = 0;
end;

procedure Offer(x: Item);
begin
  assert !offer_valid "core overwrote its own valid";
  offer := x;
  offer_valid := true;
end;

procedure NewItem(var x: Item; k: ItemKind);
begin
  undefine x;
  x.kind := k;
end;

-- sequencer actions

procedure DoClear();
begin
  cleared_data := false;
  for c: Column do
    if checkpoint[c] != Prefix(0, 0) then cleared_data := true; endif;
    assert !taking[c] "clear reached a busy tile";
    actual[c] := Prefix(0, 0);
    expected[c] := Prefix(0, 0);
    if VARIANT != 3 then
      checkpoint[c] := Prefix(0, 0);
      expected_copy[c] := Prefix(0, 0);
    endif;
  end;
  seq_ended := 0;
end;

procedure TakeBeat(x: Item);
begin
  assert x.mb = seq_ended "beat of another microbatch";
  assert x.beat = (seq_inside ? seq_beat : 0) "beat out of order";

  for c: Column do
    if seq_mask[c] then
      taking[c] := true;
      actual[c] := Accumulate(actual[c], x.gen, x.mb, x.beat, x.last);
      expected[c] := Accumulate(expected[c], x.gen, x.mb, x.beat, x.last);
    endif;
  end;

  if x.last then
    seq_inside := false;
    undefine seq_beat;
    check_gen := x.gen;
    check_mb := x.mb;
    seq_mode := Check;
  else
    seq_inside := true;
    seq_beat := x.beat + 1;
  endif;
end;

procedure RestoreColumns(m: Mask);
begin
  for c: Column do
    if m[c] then
      assert !taking[c] "restore reached a busy tile";
      actual[c] := checkpoint[c];
      expected[c] := expected_copy[c];
    endif;
  end;
end;

procedure Commit(c: Column);
begin
  assert Clean(actual[c], check_gen, check_mb + 1) "committed C is not the fault-free value";
  assert Clean(expected[c], check_gen, check_mb + 1) "committed expected sums are not the fault-free value";
  checkpoint[c] := actual[c];
  expected_copy[c] := expected[c];
end;

procedure EndMicrobatch();
begin
  for c: Column do
    Commit(c);
  end;
  seq_ended := seq_ended + 1;
  seq_replay := 0;
  seq_mask := AllMask();
end;

-- core

ruleset length: Length do
  rule "core offers an operand beat"
    !offer_valid & !core_restore_due & core_sent < MICROBATCHES
    & (core_beat > 0 | Outstanding() = 0 | (Outstanding() = 1 & !core_ahead))
    & (isundefined(core_length[core_sent])
       ? core_beat = 0
       : core_length[core_sent] = length)
  ==>
  var x: Item;
  begin
    NewItem(x, Operand);
    x.gen := core_gen;
    x.mb := core_sent;
    x.beat := core_beat;
    x.last := core_beat = length - 1;
    core_length[core_sent] := length;
    Offer(x);

    if x.last then
      core_error_check[Outstanding()] := core_error;
      core_error := false;
      core_sent := core_sent + 1;
      core_beat := 0;
    else
      core_beat := core_beat + 1;
    endif;
  end;
end;

-- A drain may follow a last beat before its word is read. Loads and
-- clears wait until every word has been read and no replay is pending.
rule "core offers a drain"
  !offer_valid & !core_restore_due & core_beat = 0 & !core_ahead
  & !core_drain_pending
  & (Outstanding() = 1 | (Outstanding() = 0 & core_replay = 0))
==>
var x: Item;
begin
  NewItem(x, Packet);
  x.load := false;
  x.drain := true;
  x.clears := false;
  Offer(x);
  core_drain_pending := true;
  core_drain_gen := core_gen;
  core_drain_done := core_sent;
  if Outstanding() = 1 then
    core_ahead := true;
  endif;
end;

ruleset drain: boolean do
  rule "core offers a clear"
    CoreQuiet() & core_replay = 0 & !core_drain_pending
  ==>
  var x: Item;
  begin
    NewItem(x, Packet);
    x.load := false;
    x.drain := drain;
    x.clears := true;
    Offer(x);
    if drain then
      core_drain_pending := true;
      core_drain_gen := core_gen;
      core_drain_done := core_sent;
    endif;

    core_gen := 1 - core_gen;
    core_acked := 0;
    core_sent := 0;
    undefine core_length;
    core_judged := AllMask();
  end;
end;

ruleset limit: Limit do
  rule "core offers a load"
    CoreQuiet() & core_replay = 0 & limit != core_limit
  ==>
  var x: Item;
  begin
    NewItem(x, Packet);
    x.load := true;
    x.limit := limit;
    x.drain := false;
    x.clears := false;
    Offer(x);
    core_limit := limit;
  end;
end;

ruleset bits: MaskBits do
  rule "core offers a restore beat"
    !offer_valid & core_restore_due
  ==>
  var x: Item;
  begin
    NewItem(x, Restore);
    x.mask := MaskOf(bits);
    Offer(x);
    core_restore_due := false;
    if x.mask != core_reported then
      core_error := true;
    endif;
    undefine core_reported;
  end;

  rule "core offers a restore beat outside recovery"
    CoreQuiet() & !core_error
  ==>
  var x: Item;
  begin
    NewItem(x, Restore);
    x.mask := MaskOf(bits);
    Offer(x);
    core_error := true;
  end;
end;

rule "core offers a reserved beat"
  !offer_valid & !core_restore_due & !core_error
==>
var x: Item;
begin
  NewItem(x, Reserved);
  Offer(x);
  core_error := true;
end;

-- From a restore beat to the replay's last beat counts as inside.
rule "core offers a packet inside a microbatch"
  !offer_valid & !core_restore_due & !core_error
  & (core_beat > 0 | (core_replay > 0 & Outstanding() = 0))
==>
var x: Item;
begin
  NewItem(x, Packet);
  x.load := false;
  x.drain := true;
  x.clears := true;
  Offer(x);
  core_error := true;
end;

rule "core takes a status word"
  status_valid
==>
var failed: boolean;
begin
  assert Outstanding() > 0 "status word with no check outstanding";
  assert status.mb = core_acked "status word of the wrong microbatch";
  assert status.replay = core_replay "wrong replay count";
  assert status.judged = core_judged "wrong columns judged";
  assert status.protocol_error = core_error_check[0] "wrong protocol error flag";
  for c: Column do
    assert !status.fail[c] | status.judged[c] "failing column not judged";
  end;
  failed := !IsEmpty(status.fail);
  assert status.replay <= core_limit | status.forced "replays beyond the limit";
  assert status.forced = (failed & core_replay >= core_limit) "forced flag wrong";

  if !failed | status.forced then
    undefine core_length[core_acked];
    core_acked := core_acked + 1;
    core_replay := 0;
    core_judged := AllMask();
    if isundefined(core_error_check[1]) then
      undefine core_error_check[0];
    else
      core_error_check[0] := core_error_check[1];
      undefine core_error_check[1];
    endif;
    core_ahead := false;
  else
    -- Every transfer after the failed last beat is lost, so rewind.
    for m: Index do
      if m > core_acked then undefine core_length[m]; endif;
    end;
    core_sent := core_acked;
    core_beat := 0;
    core_replay := core_replay + 1;
    core_judged := status.fail;
    core_reported := status.fail;
    core_restore_due := true;
    core_error := false;
    undefine core_error_check;
    core_ahead := false;
    core_drain_pending := false;
    undefine core_drain_gen;
    undefine core_drain_done;
  endif;

  status_valid := false;
  undefine status;
end;

rule "core takes the drain"
  drain_valid
==>
begin
  assert core_drain_pending "drain that the core did not ask for";
  for c: Column do
    assert Clean(drain_data[c], core_drain_gen, core_drain_done) "drained C is not the fault-free value";
  end;
  core_drain_pending := false;
  undefine core_drain_gen;
  undefine core_drain_done;
  drain_valid := false;
  undefine drain_data;
end;

-- sequencer

rule "port takes an item"
  offer_valid & (seq_mode = Run | seq_mode = Recovery)
==>
var x: Item;
begin
  x := offer;
  offer_valid := false;
  undefine offer;

  if seq_mode = Run then
    switch x.kind
    case Operand:
      TakeBeat(x);
    case Packet:
      -- A microbatch in replay has not ended, so a packet before the
      -- replay's last beat is refused like one inside a microbatch.
      if seq_inside | seq_replay > 0 then
        seq_error := true;
      else
        if x.load then
          seq_limit := x.limit;
        endif;
        if x.drain then
          seq_clear := x.clears;
          seq_mode := Drain;
        elsif x.clears then
          DoClear();
        endif;
      endif;
    else
      seq_error := true;
    endswitch;

  else
    -- Recovery drops everything up to the restore beat, and a beat dropped
    -- here is not a protocol error because the core sent it before it saw
    -- the failing word.
    switch x.kind
    case Restore:
      if x.mask != seq_mask then
        seq_error := true;
      endif;
      cover "restore beat names a committed column"
        exists c: Column do x.mask[c] & !seq_mask[c] endexists;
      if VARIANT = 1 then
        seq_mask := x.mask;
      endif;
      RestoreColumns(seq_mask);
      seq_mode := Run;
      if seq_stash_valid then
        seq_stash_valid := false;
        TakeBeat(seq_stash);
        undefine seq_stash;
      endif;
    case Operand:
      cover "operand beat dropped in recovery" true;
      if VARIANT = 4 & !seq_stash_valid then
        seq_stash_valid := true;
        seq_stash := x;
      endif;
    case Packet:
      cover "drain dropped in recovery" x.drain;
    else
    endswitch;
  endif;
end;

ruleset faults: MaskBits do
  rule "check"
    seq_mode = Check & !status_valid & FaultAllowed(MaskOf(faults))
  ==>
  var hit, fail, pass: Mask;
      failed, forced: boolean;
  begin
    hit := MaskOf(faults);
    for c: Column do
      if hit[c] then
        actual[c].err := true;
      endif;
      fail[c] := seq_mask[c] & Differs(actual[c], expected[c]);
      pass[c] := seq_mask[c] & !fail[c];
    end;
    failed := !IsEmpty(fail);
    forced := failed & seq_replay >= seq_limit & VARIANT != 2;

    cover "fault in a replay" seq_replay > 0 & !IsEmpty(hit);
    cover "replay passes a column and fails another" seq_replay > 0 & failed & !IsEmpty(pass) & !forced;
    cover "forced after two replays" forced & seq_replay = 2;
    cover "forced by a stuck column" forced & exists c: Column do stuck[c] endexists;
    cover "fault after a clear, replay passes" cleared_data & seq_ended = 0 & seq_replay > 0 & !failed;

    status.fail := fail;
    status.mb := seq_ended;
    status.replay := seq_replay;
    status.forced := forced;
    status.protocol_error := seq_error;
    status.judged := seq_mask;
    status_valid := true;
    seq_error := false;
    taking := NoMask();

    if !failed then
      EndMicrobatch();
      seq_mode := Run;
    elsif forced then
      -- A forced column keeps its C, and its expected sums take the
      -- actual sums, so only errors after this one are seen again.
      for c: Column do
        if fail[c] then
          actual[c].err := false;
          expected[c] := actual[c];
        endif;
      end;
      EndMicrobatch();
      seq_mode := Run;
    else
      for c: Column do
        if pass[c] then Commit(c); endif;
      end;
      seq_mask := fail;
      seq_replay := seq_replay + 1;
      seq_mode := Recovery;
    endif;

    undefine check_gen;
    undefine check_mb;
  end;
end;

rule "drain reads C"
  seq_mode = Drain & !drain_valid
==>
begin
  assert !seq_inside & IsEmpty(taking) "drain inside a microbatch";
  drain_data := actual;
  drain_valid := true;
  seq_mode := Draining;
end;

rule "drain ends"
  seq_mode = Draining & !drain_valid
==>
begin
  if seq_clear then
    DoClear();
  endif;
  seq_clear := false;
  seq_mode := Run;
end;

-- faults

ruleset c: Column do
  rule "column becomes stuck"
    !stuck[c]
  ==>
  begin
    stuck[c] := true;
  end;
end;

-- reset, with its clear done

startstate
begin
  offer_valid := false;
  undefine offer;
  status_valid := false;
  undefine status;
  drain_valid := false;
  undefine drain_data;

  seq_mode := Run;
  seq_inside := false;
  undefine seq_beat;
  seq_ended := 0;
  seq_replay := 0;
  seq_mask := AllMask();
  seq_limit := 1;
  seq_error := false;
  seq_clear := false;
  seq_stash_valid := false;
  undefine seq_stash;
  undefine check_gen;
  undefine check_mb;
  cleared_data := false;

  taking := NoMask();
  stuck := NoMask();
  for c: Column do
    actual[c] := Prefix(0, 0);
    checkpoint[c] := Prefix(0, 0);
    expected[c] := Prefix(0, 0);
    expected_copy[c] := Prefix(0, 0);
  end;

  core_gen := 0;
  core_acked := 0;
  core_sent := 0;
  core_beat := 0;
  undefine core_length;
  core_replay := 0;
  core_judged := AllMask();
  undefine core_reported;
  core_restore_due := false;
  core_ahead := false;
  core_limit := 1;
  core_error := false;
  undefine core_error_check;
  core_drain_pending := false;
  undefine core_drain_gen;
  undefine core_drain_done;
end;

-- properties

invariant "replay count within the limit"
  VARIANT = 2 | seq_replay <= seq_limit;

cover "check waits for the status port" seq_mode = Check & status_valid;
cover "two checks outstanding" Outstanding() = 2;
cover "protocol error reported" status_valid & status.protocol_error;

liveness "every microbatch ends"
  Outstanding() = 0 & core_replay = 0 & !core_restore_due;
