-- The scoreboard of chandalar_rxe from the read stage S3 to the update
-- stage S5, cycle by cycle, with its macros, flops and bypass. Each cycle
-- takes three inputs, one rule each (the operation that the arbiter passes
-- into S3, an arm from the signal unit and a release from the release
-- engine), and then the "clock" rule makes the rising edge.
--
-- Macros return the old word when they are read on the edge that writes the
-- same row, and read data is used only in the cycle after the read. PSNs are
-- counted modulo PSNS, and every PSN of a connection is renumbered after each
-- edge so that its head reads 0, which removes the rotation of the PSN space
-- from the state count.

const
  CONNS: 2;
  WINDOW: 2;
  PSNS: 6;

  -- the head word with opens, stale responses and faults, or the pending
  -- signal with arms, releases, opens and resends; both at once take far
  -- longer than five minutes
  SIGNAL_PATH: false;

  -- rules that a planted fault turns off
  BYPASS_DEPTH: 2;
  MASKED_HEAD_WRITE: true;
  PENDING_BYPASS: true;
  PENDING_VALID_AT_UPDATE: false;

type
  conn_t: scalarset(CONNS);
  psn_t: 0..PSNS-1;
  window_t: 0..WINDOW-1;

  head_half_t: record
    head: psn_t;
    generation: boolean;
    faulted: boolean;
  end;

  word_t: record
    head: psn_t;
    window: array[window_t] of boolean;
    generation: boolean;
    faulted: boolean;
  end;

  op_kind_t: enum { OP_B, OP_OPEN, OP_FAULT };

  -- a B carries what the tag memory read at S2 gave it
  op_t: record
    valid: boolean;
    kind: op_kind_t;
    conn: conn_t;
    psn: psn_t;
    generation: boolean;
    signal: boolean;
  end;

  read_t: record
    heads: array[conn_t] of head_half_t;
    window: array[window_t] of boolean;
    pending: psn_t;
    pending_valid: boolean;
  end;

  bypass_t: record
    valid: boolean;
    conn: conn_t;
    word: word_t;
  end;

  -- inputs of one cycle
  op_choice_t: enum {
    B_NEW, B_NEW_NEXT, B_BEHIND_SIGNAL, B_STALE,
    OPEN, FAULT
  };

  step_t: enum { CHOOSE_OP, CHOOSE_ARM, CHOOSE_RELEASE, CLOCK };

var
  step: step_t;
  incoming: op_t;
  arm_conn: conn_t;
  arm_psn: window_t;
  arms: boolean;
  release_conn: conn_t;
  releases: boolean;

  -- generation that the write issue gives new writes
  issue_generation: array[conn_t] of boolean;

  -- pipeline registers
  s3: op_t;
  s4: op_t;
  s4_read: read_t;
  s5: op_t;
  s5_read: read_t;
  bypass: array[1..2] of bypass_t;

  -- macros and flops
  head_macro: array[conn_t] of head_half_t;
  window_macro: array[conn_t] of array[window_t] of boolean;
  pending_macro: array[conn_t] of psn_t;
  pending_valid: array[conn_t] of boolean;
  due: array[conn_t] of boolean;

  -- every update applied in order, kept apart from the pipeline
  reference: array[conn_t] of word_t;

function distance(first: psn_t; last: psn_t): psn_t;
begin
  return (last + PSNS - first) % PSNS;
end;

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

-- what an update does to a head word, the same for the pipeline and the reference
procedure update(op: op_t; var word: word_t);
var
  offset: psn_t;
begin
  switch op.kind
  case OP_OPEN:
    for i: window_t do
      word.window[i] := false;
    end;
    word.generation := !word.generation;
    word.faulted := false;
  case OP_FAULT:
    word.faulted := true;
  case OP_B:
    if op.generation = word.generation & !word.faulted then
      offset := distance(word.head, op.psn);
      if offset < WINDOW then
        word.window[offset] := true;
        while word.window[0] do
          for i: 0..WINDOW-2 do
            word.window[i] := word.window[i + 1];
          end;
          word.window[WINDOW - 1] := false;
          word.head := (word.head + 1) % PSNS;
        end;
      elsif offset < PSNS / 2 then
        -- WINDOW
        word.faulted := true;
      end;
    end;
  end;
end;

-- a response moved the head over the signal's PSN
function passed(valid: boolean; is_due: boolean; psn: psn_t; old_head: psn_t; new_head: psn_t): boolean;
begin
  return valid & !is_due & distance(old_head, psn) < distance(old_head, new_head);
end;

-- a resend behind the head gives up the signal of its own PSN
function resent(op: op_t; word: word_t; valid: boolean; psn: psn_t; is_due: boolean): boolean;
begin
  return op.kind = OP_B & op.signal & op.generation = word.generation & !word.faulted
         & distance(word.head, op.psn) >= PSNS / 2
         & valid & !is_due & psn = op.psn;
end;

-- an arm is the first copy of its PSN, so no response of that PSN has been
-- read yet; resent signals are left to the message model
function first_copy(c: conn_t; psn: psn_t): boolean;
begin
  if reference[c].window[psn] then
    return false;
  end;
  if s3.valid then
    if s3.kind = OP_B & s3.conn = c & s3.psn = psn then
      return false;
    end;
  end;
  if s4.valid then
    if s4.kind = OP_B & s4.conn = c & s4.psn = psn then
      return false;
    end;
  end;
  if s5.valid then
    if s5.kind = OP_B & s5.conn = c & s5.psn = psn then
      return false;
    end;
  end;
  return true;
end;

-- the ingress holds every fragment from an open until the open is applied,
-- and drops the fragments of a connection from its fault notice onwards
function notice_in_pipe(c: conn_t): boolean;
begin
  return (s3.valid & (s3.kind = OP_OPEN | (s3.kind = OP_FAULT & s3.conn = c)))
       | (s4.valid & (s4.kind = OP_OPEN | (s4.kind = OP_FAULT & s4.conn = c)))
       | (s5.valid & (s5.kind = OP_OPEN | (s5.kind = OP_FAULT & s5.conn = c)));
end;

-- writes issued after an open cannot answer before the open is applied
function open_in_pipe(c: conn_t): boolean;
begin
  return (s3.valid & s3.kind = OP_OPEN & s3.conn = c)
       | (s4.valid & s4.kind = OP_OPEN & s4.conn = c)
       | (s5.valid & s5.kind = OP_OPEN & s5.conn = c);
end;

-- the pending word of a free entry is read only when the valid bit is taken late
procedure discard(c: conn_t);
begin
  pending_valid[c] := false;
  due[c] := false;
  if !PENDING_VALID_AT_UPDATE then
    undefine pending_macro[c];
  end;
end;

-- arms, releases and discards that land between the S3 read and the S5 use
procedure forward_pending(c: conn_t);
begin
  if s4.valid then
    if s4.kind = OP_B & s4.conn = c then
      s4_read.pending_valid := pending_valid[c];
      if isundefined(pending_macro[c]) then
        undefine s4_read.pending;
      else
        s4_read.pending := pending_macro[c];
      end;
    end;
  end;
  if s5.valid then
    if s5.kind = OP_B & s5.conn = c then
      s5_read.pending_valid := pending_valid[c];
      if isundefined(pending_macro[c]) then
        undefine s5_read.pending;
      else
        s5_read.pending := pending_macro[c];
      end;
    end;
  end;
end;

-- a bypass entry that no later update will take, and read data that a
-- bypass entry will replace, are forgotten
function takes(op: op_t; entry: bypass_t): boolean;
begin
  return op.valid & entry.valid & op.conn = entry.conn;
end;

procedure forget_head(var data: read_t; c: conn_t);
begin
  undefine data.heads[c];
  undefine data.window;
end;

procedure drop_idle();
begin
  if s5.valid then
    if takes(s5, bypass[1]) | (BYPASS_DEPTH = 2 & takes(s5, bypass[2])) then
      forget_head(s5_read, s5.conn);
    end;
  end;
  if s4.valid & s5.valid then
    if s4.conn = s5.conn then
      forget_head(s4_read, s4.conn);
    end;
  end;
  if s4.valid then
    if BYPASS_DEPTH = 2 & takes(s4, bypass[1]) then
      forget_head(s4_read, s4.conn);
    end;
  end;

  if !(BYPASS_DEPTH = 2 & takes(s5, bypass[2])) then
    undefine bypass[2];
    bypass[2].valid := false;
  end;
  if !takes(s5, bypass[1]) & !(BYPASS_DEPTH = 2 & takes(s4, bypass[1])) then
    undefine bypass[1];
    bypass[1].valid := false;
  end;
end;

function shift(value: psn_t; amount: psn_t): psn_t;
begin
  return (value + PSNS - amount) % PSNS;
end;

-- move every PSN of one connection so that its head reads 0
procedure renumber(c: conn_t; amount: psn_t);
begin
  reference[c].head := shift(reference[c].head, amount);
  head_macro[c].head := shift(head_macro[c].head, amount);
  if !isundefined(pending_macro[c]) then
    pending_macro[c] := shift(pending_macro[c], amount);
  end;
  for i: 1..2 do
    if bypass[i].valid then
      if bypass[i].conn = c then
        bypass[i].word.head := shift(bypass[i].word.head, amount);
      end;
    end;
  end;
  if s3.valid then
    if s3.conn = c & s3.kind = OP_B then
      s3.psn := shift(s3.psn, amount);
    end;
  end;
  if s4.valid then
    if s4.conn = c then
      if s4.kind = OP_B then
        s4.psn := shift(s4.psn, amount);
      end;
      if !isundefined(s4_read.pending) then
        s4_read.pending := shift(s4_read.pending, amount);
      end;
    end;
    if !isundefined(s4_read.heads[c].head) then
      s4_read.heads[c].head := shift(s4_read.heads[c].head, amount);
    end;
  end;
  if s5.valid then
    if s5.conn = c then
      if s5.kind = OP_B then
        s5.psn := shift(s5.psn, amount);
      end;
      if !isundefined(s5_read.pending) then
        s5_read.pending := shift(s5_read.pending, amount);
      end;
    end;
    if !isundefined(s5_read.heads[c].head) then
      s5_read.heads[c].head := shift(s5_read.heads[c].head, amount);
    end;
  end;
end;

startstate
begin
  step := CHOOSE_OP;
  clear_op(incoming);
  undefine arm_conn;
  undefine arm_psn;
  arms := false;
  undefine release_conn;
  releases := false;

  clear_op(s3);
  clear_op(s4);
  undefine s4_read;
  clear_op(s5);
  undefine s5_read;
  for i: 1..2 do
    undefine bypass[i];
    bypass[i].valid := false;
  end;

  for c: conn_t do
    issue_generation[c] := false;
    head_macro[c].head := 0;
    head_macro[c].generation := false;
    head_macro[c].faulted := false;
    for i: window_t do
      window_macro[c][i] := false;
      reference[c].window[i] := false;
    end;
    pending_valid[c] := false;
    due[c] := false;
    if PENDING_VALID_AT_UPDATE then
      pending_macro[c] := 0;
    else
      undefine pending_macro[c];
    end;
    reference[c].head := 0;
    reference[c].generation := false;
    reference[c].faulted := false;
  end;
end;

-- the operation that the arbiter passes into S3 this cycle
rule "no operation"
  step = CHOOSE_OP
==>
begin
  step := CHOOSE_ARM;
end;

ruleset c: conn_t; choice: op_choice_t do
  rule "operation"
    step = CHOOSE_OP
    & (SIGNAL_PATH ? choice != B_STALE & choice != FAULT : choice != B_BEHIND_SIGNAL)
    & (choice = B_STALE | choice = FAULT | !open_in_pipe(c))
    & (choice != OPEN | !exists other: conn_t do open_in_pipe(other) end)
  ==>
  begin
    incoming.valid := true;
    incoming.conn := c;
    switch choice
    case OPEN:
      incoming.kind := OP_OPEN;
      issue_generation[c] := !issue_generation[c];
    case FAULT:
      incoming.kind := OP_FAULT;
    else
      incoming.kind := OP_B;
      incoming.signal := choice = B_BEHIND_SIGNAL;
      switch choice
      case B_NEW, B_STALE:
        incoming.psn := 0;
      case B_NEW_NEXT:
        incoming.psn := 1;
      else
        incoming.psn := PSNS - 1;
      end;
      incoming.generation := issue_generation[c];
      if choice = B_STALE then
        incoming.generation := !incoming.generation;
      end;
    end;
    step := CHOOSE_ARM;
  end;
end;

-- an arm from the signal unit, written by mask into the pending word
rule "no arm"
  step = CHOOSE_ARM
==>
begin
  step := CHOOSE_RELEASE;
end;

ruleset c: conn_t; psn: window_t do
  rule "arm"
    step = CHOOSE_ARM & SIGNAL_PATH
    & !pending_valid[c] & !reference[c].faulted & !notice_in_pipe(c)
    & !(incoming.valid & (incoming.kind = OP_OPEN | (incoming.kind = OP_FAULT & incoming.conn = c)))
    & first_copy(c, psn)
  ==>
  begin
    arm_conn := c;
    arm_psn := psn;
    arms := true;
    step := CHOOSE_RELEASE;
  end;
end;

-- the release engine takes a due signal in a free cycle of the table port
rule "no release"
  step = CHOOSE_RELEASE
==>
begin
  step := CLOCK;
end;

ruleset c: conn_t do
  rule "release"
    step = CHOOSE_RELEASE & due[c]
  ==>
  begin
    release_conn := c;
    releases := true;
    step := CLOCK;
  end;
end;

rule "clock"
  step = CLOCK
==>
var
  word: word_t;
  expected: word_t;
  old_head: psn_t;
  signal_valid: boolean;
  mark: boolean;
  expected_mark: boolean;
  drop: boolean;
  expected_drop: boolean;
  next_s3: op_t;
  next_s4: op_t;
  next_s4_read: read_t;
  next_bypass: bypass_t;
begin
  -- S3 reads the head word, window and pending word, and gets the old words
  clear_op(next_s4);
  undefine next_s4_read;
  if s3.valid then
    next_s4 := s3;
    next_s4_read.heads := head_macro;
    if MASKED_HEAD_WRITE then
      -- only an unmasked write would use the other connection's half
      for other: conn_t do
        if other != s3.conn then
          undefine next_s4_read.heads[other];
        end;
      end;
    end;
    next_s4_read.window := window_macro[s3.conn];
    if s3.kind = OP_B then
      next_s4_read.pending_valid := pending_valid[s3.conn];
      if !isundefined(pending_macro[s3.conn]) then
        next_s4_read.pending := pending_macro[s3.conn];
      end;
    end;
  end;

  -- S5 update through the bypass
  next_bypass.valid := false;
  if s5.valid then
    alias c: s5.conn do
      if bypass[1].valid & bypass[1].conn = c then
        word := bypass[1].word;
      elsif BYPASS_DEPTH = 2 & bypass[2].valid & bypass[2].conn = c then
        word := bypass[2].word;
      else
        word.head := s5_read.heads[c].head;
        word.window := s5_read.window;
        word.generation := s5_read.heads[c].generation;
        word.faulted := s5_read.heads[c].faulted;
      end;
      assert word = reference[c] "update stage works on a stale head word";

      expected := reference[c];
      old_head := word.head;
      update(s5, word);
      update(s5, expected);

      mark := false;
      drop := false;
      if s5.kind = OP_B then
        if PENDING_VALID_AT_UPDATE then
          signal_valid := pending_valid[c];
        else
          signal_valid := s5_read.pending_valid;
        end;
        mark := passed(signal_valid, due[c], s5_read.pending, old_head, word.head);
        expected_mark := passed(pending_valid[c], due[c], pending_macro[c], old_head, expected.head);
        assert mark = expected_mark "due decision taken on a stale pending signal";
        drop := resent(s5, reference[c], signal_valid, s5_read.pending, due[c]);
        expected_drop := resent(s5, reference[c], pending_valid[c], pending_macro[c], due[c]);
        assert drop = expected_drop "resend discard taken on a stale pending signal";
      end;

      -- window write, and the head word written by mask
      window_macro[c] := word.window;
      head_macro[c].head := word.head;
      head_macro[c].generation := word.generation;
      head_macro[c].faulted := word.faulted;
      if !MASKED_HEAD_WRITE then
        for other: conn_t do
          if other != c then
            head_macro[other] := s5_read.heads[other];
          end;
        end;
      end;
      reference[c] := expected;

      -- SIGNAL_DISCARD, RESEND or due
      if s5.kind = OP_OPEN | expected.faulted | drop then
        discard(c);
      elsif mark then
        due[c] := true;
        if PENDING_BYPASS then
          -- a due signal is only released, so its PSN is not read again
          undefine pending_macro[c];
        end;
      end;

      next_bypass.valid := true;
      next_bypass.conn := c;
      next_bypass.word := word;
    end;
  end;
  if !next_bypass.valid then
    undefine next_bypass.conn;
    undefine next_bypass.word;
  end;

  next_s3 := incoming;

  -- registers move on
  s5 := s4;
  s5_read := s4_read;
  s4 := next_s4;
  s4_read := next_s4_read;
  s3 := next_s3;
  bypass[2] := bypass[1];
  bypass[1] := next_bypass;

  -- arm written by mask into the pending word, and dropped if this edge faulted the connection
  if arms & !reference[arm_conn].faulted then
    pending_macro[arm_conn] := arm_psn;
    pending_valid[arm_conn] := true;
    due[arm_conn] := false;
  end;

  if releases then
    discard(release_conn);
  end;

  if PENDING_BYPASS then
    for c: conn_t do
      forward_pending(c);
    end;
  end;

  drop_idle();

  -- keep every head at 0
  for c: conn_t do
    if reference[c].head != 0 then
      renumber(c, reference[c].head);
    end;
  end;

  clear_op(incoming);
  undefine arm_conn;
  undefine arm_psn;
  arms := false;
  undefine release_conn;
  releases := false;
  step := CHOOSE_OP;
end;

invariant "macros hold every update"
  forall c: conn_t do
    head_macro[c].head = reference[c].head
    & head_macro[c].generation = reference[c].generation
    & head_macro[c].faulted = reference[c].faulted
    & window_macro[c] = reference[c].window
  end;

invariant "due only for a held signal"
  forall c: conn_t do due[c] -> pending_valid[c] end;

