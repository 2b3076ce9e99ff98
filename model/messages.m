-- Messages between the packet pipeline, the write issue, the host bridge and
-- the completion units of chandalar_rxe, at the smallest size at which
-- requests collide. One rule is one message taking effect. The scoreboard
-- stages are folded into one step here and are modelled cycle by cycle in
-- the pipeline model.
--
-- Every PSN is held as its distance from its connection's head, so a head
-- advance renumbers the connection's entries. This removes the rotation of
-- the PSN space from the state count. Only the head modulo KINDS is kept,
-- because it sets the fragment kinds.

const
  CONNS: 2;
  TAGS: 2;
  WINDOW: 2;
  QUEUE: 1;
  SPARE: QUEUE;
  NOTICES: 2;
  REPLIES: 2;
  BEHIND: 1;
  LOWEST: -4;
  HIGHEST: 2;
  FAULTS: 1;
  KINDS: 3;

  -- the drain run stops opens at some point and must then drain without one
  DRAIN_WITHOUT_OPENS: false;

  -- rules that a planted fault turns off
  SECOND_OPEN_HOLD: true;
  PAIR_WAITING_BIT: true;
  ERROR_CLEARED_AT_OPEN_DONE: true;
  RELEASE_LOWEST_FIRST: true;
  DUPLICATE_DISCARD: true;
  SPARE_ENTRY: true;

type
  conn_t: scalarset(CONNS);
  tag_t: scalarset(TAGS);
  offset_t: LOWEST..HIGHEST;
  window_t: 0..WINDOW-1;
  phase_t: 0..KINDS-1;
  piece_t: 0..1;
  notice_count_t: 0..NOTICES;
  reply_count_t: 0..REPLIES;
  queue_index_t: 0..SPARE;

  tag_phase_t: enum { TAG_FREE, TAG_WRITING };

  tag_entry_t: record
    phase: tag_phase_t;
    conn: conn_t;
    psn: offset_t;
    generation: boolean;
    signal: boolean;
    split: boolean;
    piece: piece_t;
    partner: tag_t;
    waiting: boolean;
    stale: boolean;
  end;

  head_word_t: record
    phase: phase_t;
    window: array[window_t] of boolean;
    faulted: boolean;
  end;

  table_entry_t: record
    valid: boolean;
    due: boolean;
    psn: offset_t;
  end;

  queue_entry_t: record
    valid: boolean;
    due: boolean;
    conn: conn_t;
    psn: offset_t;
  end;

  notice_kind_t: enum { NOTICE_OPEN, NOTICE_FAULT };

  notice_t: record
    kind: notice_kind_t;
    conn: conn_t;
  end;

  reply_kind_t: enum { REPLY_ERROR, REPLY_OPEN_DONE };

  reply_t: record
    kind: reply_kind_t;
    conn: conn_t;
  end;

var
  faults_left: 0..FAULTS;

  -- Generations are held relative to the scoreboard's, which is never stored.
  -- A state and its copy with every generation bit of a connection flipped
  -- are then one state.

  -- write issue and ingress
  issue_generation: array[conn_t] of boolean;
  issue_error: array[conn_t] of boolean;
  open_waiting: boolean;
  open_snapshot: array[tag_t] of boolean;

  -- tag memory and open-piece vector, with the host bridge's state of each tag
  tags: array[tag_t] of tag_entry_t;

  -- scoreboard and signal unit
  heads: array[conn_t] of head_word_t;
  table: array[conn_t] of table_entry_t;
  queue: array[queue_index_t] of queue_entry_t;

  -- the reserved PSN is always the head, because an advance ends the reservation
  reserved: boolean;
  reserved_conn: conn_t;

  -- OVERFLOW drop marks, each cleared by its probe. A drop marks its connection's pair, and the
  -- two connections of the model are one pair. A probe of a connection whose drop bit is clear
  -- does nothing, so such a mark is not kept.
  drop_mark: array[conn_t] of boolean;

  -- drop bit kept with each connection's table signal, set by its own OVERFLOW drops
  drop_bit: array[conn_t] of boolean;

  -- ordered channels between the groups
  notices: array[0..NOTICES-1] of notice_t;
  notice_count: notice_count_t;
  replies: array[0..REPLIES-1] of reply_t;
  reply_count: reply_count_t;

  -- what the memory holds, kept apart from the scoreboard
  true_head: array[conn_t] of 0..WINDOW;
  written: array[conn_t] of array[window_t] of array[piece_t] of boolean;
  owed: array[conn_t] of array[offset_t] of boolean;
  last_applied: array[conn_t] of offset_t;

  -- no opens or faults from here on
  settled: boolean;

-- fragment kinds repeat every KINDS PSNs, so a resend carries its kind
function kind_of(c: conn_t; psn: offset_t): phase_t;
begin
  return (heads[c].phase + psn - LOWEST * KINDS) % KINDS;
end;

function is_signal(c: conn_t; psn: offset_t): boolean;
begin
  return kind_of(c, psn) != 0;
end;

function is_split(c: conn_t; psn: offset_t): boolean;
begin
  return kind_of(c, psn) = 2;
end;

function free_tags(): 0..TAGS;
var
  count: 0..TAGS;
begin
  count := 0;
  for t: tag_t do
    if tags[t].phase = TAG_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

-- the sender holds back while an old PSN could leave the model's range
function live_above(c: conn_t; low: offset_t): boolean;
begin
  for t: tag_t do
    if tags[t].phase != TAG_FREE then
      if tags[t].conn = c & !tags[t].stale then
        if tags[t].psn < low then
          return false;
        end;
      end;
    end;
  end;
  if table[c].valid then
    if table[c].psn < low then
      return false;
    end;
  end;
  for i: queue_index_t do
    if queue[i].valid then
      if queue[i].conn = c & queue[i].psn < low then
        return false;
      end;
    end;
  end;
  return true;
end;

function shared_full(): boolean;
begin
  return forall i: 0..QUEUE-1 do queue[i].valid end;
end;

function spare_reserved(c: conn_t; psn: offset_t): boolean;
begin
  return SPARE_ENTRY & reserved & psn = 0 & reserved_conn = c;
end;

function open_queued(c: conn_t): boolean;
begin
  return exists i: 0..NOTICES-1 do
    i < notice_count & notices[i].kind = NOTICE_OPEN & notices[i].conn = c
  end;
end;

function writes_out(c: conn_t): boolean;
begin
  return exists t: tag_t do
    tags[t].phase != TAG_FREE & tags[t].conn = c & !tags[t].stale
  end;
end;

function fault_queued(c: conn_t): boolean;
begin
  return exists i: 0..NOTICES-1 do
    i < notice_count & notices[i].kind = NOTICE_FAULT & notices[i].conn = c
  end;
end;

function error_replied(c: conn_t): boolean;
begin
  return exists i: 0..REPLIES-1 do
    i < reply_count & replies[i].kind = REPLY_ERROR & replies[i].conn = c
  end;
end;

function signal_held(c: conn_t; psn: offset_t): boolean;
begin
  if table[c].valid then
    if table[c].psn = psn then
      return true;
    end;
  end;
  for i: queue_index_t do
    if queue[i].valid then
      if queue[i].conn = c & queue[i].psn = psn then
        return true;
      end;
    end;
  end;
  return false;
end;

-- The RTL keeps the drop bit until the next arm of the table entry rewrites the word. It is
-- cleared here instead, because a probe never reserves without a held table signal.
procedure clear_table(c: conn_t);
begin
  table[c].valid := false;
  undefine table[c].due;
  undefine table[c].psn;
  drop_bit[c] := false;
  drop_mark[c] := false;
end;

procedure clear_queue(i: queue_index_t);
begin
  queue[i].valid := false;
  undefine queue[i].due;
  undefine queue[i].conn;
  undefine queue[i].psn;
end;

procedure free_tag(t: tag_t);
begin
  assert tags[t].phase != TAG_FREE "tag freed twice";
  undefine tags[t];
  tags[t].phase := TAG_FREE;
  open_snapshot[t] := false;
end;

procedure push_notice(kind: notice_kind_t; c: conn_t);
begin
  assert notice_count < NOTICES "notice queue overrun";
  notices[notice_count].kind := kind;
  notices[notice_count].conn := c;
  notice_count := notice_count + 1;
end;

procedure end_reservation(c: conn_t);
begin
  if reserved then
    if reserved_conn = c then
      reserved := false;
      undefine reserved_conn;
    end;
  end;
end;

procedure push_reply(kind: reply_kind_t; c: conn_t);
begin
  assert reply_count < REPLIES "reply channel overrun";
  replies[reply_count].kind := kind;
  replies[reply_count].conn := c;
  reply_count := reply_count + 1;
end;

procedure discard_signals(c: conn_t);
begin
  clear_table(c);
  for i: queue_index_t do
    if queue[i].valid then
      if queue[i].conn = c then
        clear_queue(i);
      end;
    end;
  end;
  for p: offset_t do
    owed[c][p] := false;
  end;
end;

-- SIGNAL_DISCARD for each held signal
procedure enter_error(c: conn_t);
begin
  heads[c].faulted := true;
  discard_signals(c);
  end_reservation(c);

  -- nothing below is read again before the next open
  for i: window_t do
    heads[c].window[i] := false;
    written[c][i][0] := false;
    written[c][i][1] := false;
  end;
  true_head[c] := 0;
  undefine last_applied[c];
end;

-- ghost commit, up to the first PSN whose pieces are not all in memory
procedure advance_true_head(c: conn_t);
var
  more: boolean;
begin
  more := true;
  while more do
    more := false;
    if true_head[c] < WINDOW then
      alias pieces: written[c][true_head[c]] do
        if pieces[0] & (pieces[1] | !is_split(c, true_head[c])) then
          if is_signal(c, true_head[c]) then
            owed[c][true_head[c]] := true;
          end;
          pieces[0] := false;
          pieces[1] := false;
          true_head[c] := true_head[c] + 1;
          more := true;
        end;
      end;
    end;
  end;
end;

-- the head passes one PSN, and every PSN of the connection moves down by one
procedure step_head(c: conn_t);
begin
  if table[c].valid then
    if table[c].psn = 0 then
      table[c].due := true;
    end;
    assert table[c].psn > LOWEST "model range exceeded by a signal";
    table[c].psn := table[c].psn - 1;

    -- a table signal at or behind the head never lies beyond it again
    if table[c].psn <= 0 then
      drop_bit[c] := false;
      drop_mark[c] := false;
    end;
  end;
  for i: queue_index_t do
    if queue[i].valid then
      if queue[i].conn = c then
        if queue[i].psn = 0 then
          queue[i].due := true;
        end;
        assert queue[i].psn > LOWEST "model range exceeded by a signal";
        queue[i].psn := queue[i].psn - 1;
      end;
    end;
  end;

  for t: tag_t do
    if tags[t].phase != TAG_FREE then
      if tags[t].conn = c & !tags[t].stale then
        assert tags[t].psn > LOWEST "model range exceeded by a write";
        tags[t].psn := tags[t].psn - 1;
      end;
    end;
  end;

  for i: 0..WINDOW-2 do
    heads[c].window[i] := heads[c].window[i + 1];
  end;
  heads[c].window[WINDOW - 1] := false;
  heads[c].phase := (heads[c].phase + 1) % KINDS;

  end_reservation(c);

  assert true_head[c] > 0 "head passed a PSN whose data is not in memory";
  true_head[c] := true_head[c] - 1;
  for i: 0..WINDOW-2 do
    written[c][i][0] := written[c][i + 1][0];
    written[c][i][1] := written[c][i + 1][1];
  end;
  written[c][WINDOW - 1][0] := false;
  written[c][WINDOW - 1][1] := false;

  assert !owed[c][LOWEST] "model range exceeded by a committed signal";
  for p: LOWEST..HIGHEST-1 do
    owed[c][p] := owed[c][p + 1];
  end;
  owed[c][HIGHEST] := false;

  -- the order check needs the last atomic only while a due signal can lie below it
  if !isundefined(last_applied[c]) then
    if last_applied[c] - 1 < -WINDOW - BEHIND then
      undefine last_applied[c];
    else
      last_applied[c] := last_applied[c] - 1;
    end;
  end;
end;

-- a resend behind the head gives up one signal that the head has not released
procedure discard_resend(c: conn_t; psn: offset_t);
var
  done: boolean;
begin
  done := false;
  if table[c].valid then
    if table[c].psn = psn & !table[c].due then
      clear_table(c);
      done := true;
    end;
  end;
  for i: queue_index_t do
    if !done & queue[i].valid then
      if queue[i].conn = c & queue[i].psn = psn & !queue[i].due then
        clear_queue(i);
        done := true;
      end;
    end;
  end;
end;

procedure commit(c: conn_t; psn: offset_t; signal: boolean);
begin
  if psn >= 0 & psn < WINDOW then
    heads[c].window[psn] := true;
    while heads[c].window[0] do
      step_head(c);
    end;
  elsif psn < 0 then
    if signal then
      -- RESEND
      discard_resend(c, psn);
    end;
  else
    -- WINDOW fault, which a sender that keeps below head plus WINDOW never causes
    error "PSN outside the window";
  end;
end;

startstate
begin
  faults_left := FAULTS;

  undefine tags;
  for t: tag_t do
    tags[t].phase := TAG_FREE;
    open_snapshot[t] := false;
  end;

  for c: conn_t do
    issue_generation[c] := false;
    issue_error[c] := false;
    heads[c].phase := 0;
    for i: window_t do
      heads[c].window[i] := false;
    end;
    heads[c].faulted := false;
    clear_table(c);
    true_head[c] := 0;
    for i: window_t do
      written[c][i][0] := false;
      written[c][i][1] := false;
    end;
    for p: offset_t do
      owed[c][p] := false;
    end;
    undefine last_applied[c];
  end;

  for i: queue_index_t do
    clear_queue(i);
  end;
  reserved := false;
  undefine reserved_conn;
  settled := false;

  open_waiting := false;
  undefine notices;
  notice_count := 0;
  undefine replies;
  reply_count := 0;
end;

-- packet pipeline offers a put or put-with-signal
ruleset c: conn_t; offset: -BEHIND..WINDOW-1; translation_fault: boolean do
  rule "fragment"
    !open_waiting & notice_count < NOTICES
    & (!translation_fault | faults_left > 0)
    & live_above(c, LOWEST + WINDOW)
    & (issue_error[c] | translation_fault
       | free_tags() >= (is_split(c, offset) ? 2 : 1))
  ==>
  var
    first: tag_t;
    second: tag_t;
    found: 0..2;
  begin
    if issue_error[c] then
      -- DROPPED
      assert heads[c].faulted | fault_queued(c) | error_replied(c)
        "fragment dropped on a connection that the scoreboard holds healthy";

    elsif translation_fault then
      -- KEY or PAGE
      faults_left := faults_left - 1;
      issue_error[c] := true;
      push_notice(NOTICE_FAULT, c);

    elsif is_signal(c, offset) & table[c].valid & shared_full()
          & !spare_reserved(c, offset) then
      -- OVERFLOW, dropped unwritten for the sender to resend
      if SPARE_ENTRY then
        if table[c].psn > 0 then
          drop_bit[c] := true;
        end;
        for d: conn_t do
          if drop_bit[d] then
            drop_mark[d] := true;
          end;
        end;
      end;

    else
      -- arm
      if is_signal(c, offset) then
        if heads[c].faulted then
          -- SIGNAL_DISCARD, armed after the scoreboard found the error
        elsif !table[c].valid then
          table[c].valid := true;
          table[c].due := false;
          table[c].psn := offset;
        elsif !shared_full() then
          found := 0;
          for i: 0..QUEUE-1 do
            if found = 0 & !queue[i].valid then
              queue[i].valid := true;
              queue[i].due := false;
              queue[i].conn := c;
              queue[i].psn := offset;
              found := 1;
            end;
          end;
        else
          assert !queue[SPARE].valid "spare entry armed while in use";
          queue[SPARE].valid := true;
          queue[SPARE].due := false;
          queue[SPARE].conn := c;
          queue[SPARE].psn := offset;
        end;
        if spare_reserved(c, offset) then
          end_reservation(c);
        end;
      end;

      -- issue each piece on its own tag
      found := 0;
      for t: tag_t do
        if tags[t].phase = TAG_FREE & found < 2 then
          if found = 0 then
            first := t;
          else
            second := t;
          end;
          found := found + 1;
        end;
      end;

      tags[first].phase := TAG_WRITING;
      tags[first].conn := c;
      tags[first].psn := offset;
      tags[first].generation := issue_generation[c];
      tags[first].signal := is_signal(c, offset);
      tags[first].split := is_split(c, offset);
      tags[first].piece := 0;
      tags[first].waiting := is_split(c, offset);
      tags[first].stale := false;

      if is_split(c, offset) then
        tags[second].phase := TAG_WRITING;
        tags[second].conn := c;
        tags[second].psn := offset;
        tags[second].generation := issue_generation[c];
        tags[second].signal := is_signal(c, offset);
        tags[second].split := true;
        tags[second].piece := 1;
        tags[second].waiting := true;
        tags[second].stale := false;
        tags[first].partner := second;
        tags[second].partner := first;
      end;
    end;
  end;
end;

-- packet pipeline offers an open
ruleset c: conn_t do
  rule "open"
    !open_waiting & notice_count < NOTICES & !settled
    & (!SECOND_OPEN_HOLD | forall t: tag_t do !open_snapshot[t] end)
  ==>
  begin
    open_waiting := true;
    for t: tag_t do
      open_snapshot[t] := tags[t].phase != TAG_FREE;
    end;
    issue_generation[c] := !issue_generation[c];
    if !ERROR_CLEARED_AT_OPEN_DONE then
      issue_error[c] := false;
    end;
    push_notice(NOTICE_OPEN, c);
  end;
end;

-- host bridge writes a piece and its B response reaches the scoreboard, in any order
ruleset t: tag_t; failed: boolean do
  rule "response"
    tags[t].phase = TAG_WRITING & (!failed | faults_left > 0)
  ==>
  var
    entry: tag_entry_t;
    c: conn_t;
  begin
    entry := tags[t];
    c := entry.conn;
    free_tag(t);

    if !failed & !entry.stale & !heads[c].faulted then
      if entry.psn >= true_head[c] & entry.psn < WINDOW then
        written[c][entry.psn][entry.piece] := true;
        advance_true_head(c);
      end;
    end;

    if entry.generation then
      -- STALE
      assert entry.stale "current response taken for a stale one";

    elsif entry.stale then
      error "response from before an open accepted into the new window";

    elsif heads[c].faulted then
      -- retired without effect

    elsif failed then
      -- AXI
      faults_left := faults_left - 1;
      enter_error(c);
      push_reply(REPLY_ERROR, c);

    elsif entry.split & PAIR_WAITING_BIT & entry.waiting then
      -- first piece of a pair only closes its piece
      alias other: tags[entry.partner] do
        assert other.phase != TAG_FREE & other.partner = t & other.psn = entry.psn
          "open piece of a pair has lost its partner";
        other.waiting := false;
      end;

    elsif entry.split & !PAIR_WAITING_BIT & tags[entry.partner].phase != TAG_FREE then
      -- first piece closes while the partner's tag is still out

    else
      commit(c, entry.psn, entry.signal);
    end;
  end;
end;

-- scoreboard applies the oldest notice
rule "notice"
  notice_count > 0
==>
var
  item: notice_t;
  c: conn_t;
begin
  item := notices[0];
  for i: 0..NOTICES-2 do
    notices[i] := notices[i + 1];
  end;
  undefine notices[NOTICES - 1];
  notice_count := notice_count - 1;
  c := item.conn;

  switch item.kind
  case NOTICE_FAULT:
    assert issue_error[c] | open_queued(c)
      "fault notice for a connection that the ingress holds healthy";
    if !heads[c].faulted then
      enter_error(c);
    end;

  -- the open keeps the head's PSN, which loses nothing because every PSN of
  -- the connection is discarded or made stale here
  case NOTICE_OPEN:
    assert open_waiting "open applied that the ingress did not hold for";
    for i: window_t do
      heads[c].window[i] := false;
    end;
    issue_generation[c] := !issue_generation[c];
    heads[c].faulted := false;
    discard_signals(c);
    end_reservation(c);
    push_reply(REPLY_OPEN_DONE, c);

    for t: tag_t do
      if tags[t].phase != TAG_FREE then
        if tags[t].conn = c then
          -- only the generation of a stale write is read again
          tags[t].generation := !tags[t].generation;
          tags[t].stale := true;
          undefine tags[t].psn;
          undefine tags[t].signal;
          undefine tags[t].split;
          undefine tags[t].piece;
          undefine tags[t].partner;
          undefine tags[t].waiting;
        end;
      end;
    end;
    true_head[c] := 0;
    for i: window_t do
      written[c][i][0] := false;
      written[c][i][1] := false;
    end;
    undefine last_applied[c];
  end;
end;

-- scoreboard probes a marked connection and claims the spare entry for its
-- head of that moment, if the connection has dropped a signal since its table
-- entry was armed and the table signal lies beyond the head. The scan waits
-- for a free slot, so a probe can come at any time.
ruleset c: conn_t do
  rule "probe"
    drop_mark[c]
  ==>
  begin
    drop_mark[c] := false;
    if !heads[c].faulted & table[c].valid & drop_bit[c] & table[c].psn > 0
       & !reserved & !queue[SPARE].valid then
      reserved := true;
      reserved_conn := c;
    end;
  end;
end;

-- the ingress takes the oldest reply of the scoreboard
rule "reply"
  reply_count > 0
==>
var
  item: reply_t;
begin
  item := replies[0];
  for i: 0..REPLIES-2 do
    replies[i] := replies[i + 1];
  end;
  undefine replies[REPLIES - 1];
  reply_count := reply_count - 1;

  switch item.kind
  case REPLY_ERROR:
    issue_error[item.conn] := true;
  case REPLY_OPEN_DONE:
    assert open_waiting "open_done without an open";
    open_waiting := false;
    if ERROR_CLEARED_AT_OPEN_DONE then
      issue_error[item.conn] := false;
    end;
  end;
end;

-- release engine sends the lowest due signal of a connection
ruleset c: conn_t do
  rule "release"
    (table[c].valid & table[c].due)
    | exists i: queue_index_t do queue[i].valid & queue[i].due & queue[i].conn = c end
  ==>
  var
    psn: offset_t;
    found: boolean;
    cleared: boolean;
  begin
    found := false;
    if table[c].valid then
      if table[c].due then
        psn := table[c].psn;
        found := true;
      end;
    end;
    for i: queue_index_t do
      if queue[i].valid then
        if queue[i].conn = c & queue[i].due then
          if !found | (RELEASE_LOWEST_FIRST & queue[i].psn < psn) then
            psn := queue[i].psn;
            found := true;
          end;
        end;
      end;
    end;

    assert psn < true_head[c] "atomic sent before its data was written";
    assert owed[c][psn] "atomic applied twice";
    if !isundefined(last_applied[c]) then
      assert last_applied[c] < psn "atomics of one connection out of PSN order";
    end;
    owed[c][psn] := false;
    last_applied[c] := psn;

    -- DUPLICATE for every other copy
    cleared := false;
    if table[c].valid then
      if table[c].psn = psn then
        clear_table(c);
        cleared := true;
      end;
    end;
    for i: queue_index_t do
      if queue[i].valid then
        if queue[i].conn = c & queue[i].psn = psn & (DUPLICATE_DISCARD | !cleared) then
          clear_queue(i);
          cleared := true;
        end;
      end;
    end;
  end;
end;

-- sender stops opening, and no fault is injected after this
rule "settle"
  DRAIN_WITHOUT_OPENS & !settled
==>
begin
  settled := true;
  faults_left := 0;
end;

invariant "head word keeps its first bit clear"
  forall c: conn_t do !heads[c].window[0] end;

invariant "head reaches the written data once every response is in"
  forall c: conn_t do
    (!heads[c].faulted & !writes_out(c)) -> true_head[c] = 0
  end;

invariant "committed signal still held"
  forall c: conn_t do forall p: offset_t do
    owed[c][p] -> signal_held(c, p)
  end end;

invariant "spare entry free while reserved"
  reserved -> !queue[SPARE].valid;

invariant "spare entry holds the head or a PSN behind it"
  queue[SPARE].valid -> queue[SPARE].psn <= 0;

invariant "pair pieces point at each other"
  forall t: tag_t do
    (tags[t].phase != TAG_FREE & PAIR_WAITING_BIT)
      -> (tags[t].stale | heads[tags[t].conn].faulted | !tags[t].split | !tags[t].waiting
          | (tags[tags[t].partner].phase != TAG_FREE & tags[tags[t].partner].partner = t))
  end;

liveness "drains"
  (settled | !DRAIN_WITHOUT_OPENS)
  & notice_count = 0 & reply_count = 0 & !open_waiting
  & (forall c: conn_t do !drop_mark[c] end)
  & (forall t: tag_t do tags[t].phase = TAG_FREE end)
  & (forall c: conn_t do
       (forall i: window_t do !heads[c].window[i] end)
       & forall p: offset_t do !owed[c][p] end
     end);
